#!/usr/bin/env python3
import argparse
import os
import re
import sys

KNOWN_KEYS = {"cells", "cell_area_um2", "utilization", "floor_ps", "verdict", "overflow_edges",
              "router_violations", "antenna_violations"}


class ReportError(Exception):
    pass


def read_margins(path):
    """The setup margin of each stage, prediction(STAGE) in the settings."""
    margins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+prediction\((\w+)\)\s+(\S+)\s*$", line)
            if match:
                try:
                    margins[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise ReportError("%s: prediction(%s) is not a number: %s" % (path, match.group(1), match.group(2)))
    return margins


def read_report(path, step):
    """WNS, TNS and failing endpoints per path group of one stage report."""
    if not os.path.exists(path):
        raise ReportError("no report %s" % path)
    groups = {}
    stage = None
    in_table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "stage" and len(words) == 2:
                stage = words[1]
            elif words == ["group", "wns_ps", "tns_ps", "failing"]:
                in_table = True
            elif in_table and len(words) >= 4 and words[0] not in KNOWN_KEYS:
                try:
                    wns, tns, failing = float(words[-3]), float(words[-2]), int(words[-1])
                except ValueError:
                    raise ReportError("%s: group line not understood: %s" % (where, line.strip()))
                groups[" ".join(words[:-3])] = (wns, tns, failing)
            elif words[0] in KNOWN_KEYS:
                in_table = False
            else:
                raise ReportError("%s: line not understood: %s" % (where, line.strip()))
    if stage != step:
        raise ReportError("%s names stage %s, not %s" % (path, stage, step))
    if "all" not in groups:
        raise ReportError("%s has no WNS over all groups" % path)
    return groups


def level_table(arguments, out):
    failures = []
    margins = read_margins(arguments.settings)
    extracted = read_report(os.path.join(arguments.reports, arguments.extracted + ".rpt"), arguments.extracted)
    judged = ["all"] + [group for group in extracted if group != "all"]

    stages = []
    for given in arguments.stage:
        label, step = given.split("=", 1)
        label = label.replace("_", " ")
        try:
            groups = read_report(os.path.join(arguments.reports, step + ".rpt"), step)
        except ReportError as error:
            failures.append("%s: %s" % (label, error))
            groups = None
        if step not in margins:
            failures.append("%s: no prediction(%s) in %s" % (label, step, arguments.settings))
        stages.append((label, step, groups, margins.get(step)))

    out.write("%s, stage reports in %s, margins from %s, extracted figures from %s.rpt\n\n" % (
        arguments.level, arguments.reports, arguments.settings, arguments.extracted))
    out.write("%-15s %-14s %8s %9s %7s %8s %10s %10s %8s %8s\n" % (
        "stage", "group", "wns_ps", "tns_ps", "failing", "margin", "predicted", "extracted", "miss", "needed"))
    for label, step, groups, margin in stages:
        if groups is None:
            out.write("%-15s %-14s %s\n" % (label, "-", "no report"))
            continue
        names = judged + [group for group in groups if group not in extracted]
        for group in names:
            if group not in groups:
                failures.append("%s: group %s missing from %s.rpt" % (label, group, step))
                out.write("%-15s %-14s %s\n" % (label, group, "missing"))
                continue
            wns, tns, failing = groups[group]
            final = extracted[group][0] if group in extracted else None
            predicted = None if margin is None else wns + margin
            cells = ["-" if margin is None else "%+.1f" % margin, "-" if predicted is None else "%.1f" % predicted,
                     "-" if final is None else "%.1f" % final,
                     "-" if predicted is None or final is None else "%+.1f" % (predicted - final),
                     "-" if final is None else "%+.1f" % (final - wns)]
            out.write("%-15s %-14s %8.1f %9.1f %7d %8s %10s %10s %8s %8s\n" % (label, group, wns, tns, failing, *cells))
            # figures carry 0.1 ps, so the miss is rounded to that before the limit is applied
            if group == "all" and predicted is not None and abs(round(predicted - final, 1)) > arguments.limit:
                failures.append("%s: predicts %.1f ps against %.1f ps extracted, %+.1f ps off, over %g ps" % (
                    label, predicted, final, predicted - final, arguments.limit))
    out.write("\n")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", action="append", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    with open(arguments.summary, "w") as out:
        try:
            failures = level_table(arguments, out)
        except (OSError, ReportError) as error:
            failures = [str(error)]
        for failure in failures:
            out.write("miss %s: %s\n" % (arguments.level, failure))
        out.write("margin-table %s: %s\n" % (arguments.level, "FAIL" if failures else "PASS"))
    sys.stdout.write(open(arguments.summary).read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
