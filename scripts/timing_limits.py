#!/usr/bin/env python3

import argparse
import operator
import re
import sys

KEYS = {"corner", "database", "parasitics", "slice_parasitics", "top_parasitics", "widest_clock_net", "clock_tree",
        "setup_worst", "setup_worst_slice_pins", "hold_worst", "hold_worst_slice_pins", "flops", "insertion", "skew",
        "annotation", "end"}
CLOCKED = {"widest_clock_net", "flops", "insertion", "skew"}
COMPARE = {"<=": operator.le, ">=": operator.ge}


class ReportError(Exception):
    pass


def read_report(path):
    figures = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError("%s ends early, with no end line" % path)
    for line in lines[:-1]:
        fields = line.split()
        if not fields or fields[0] not in KEYS:
            raise ReportError("%s: unparsed line: %s" % (path, line))
        key = fields[0]
        if key in CLOCKED:
            if len(fields) < 3:
                raise ReportError("%s: unparsed line: %s" % (path, line))
            key = "%s %s" % (key, fields[1])
            fields = fields[1:]
        if key == "annotation":
            figures.setdefault(key, []).append(" ".join(fields[1:]))
            continue
        if len(fields) < 2:
            raise ReportError("%s: unparsed line: %s" % (path, line))
        figures[key] = fields[1:]
    return figures


def main():
    parser = argparse.ArgumentParser(description="hold timing reports to their limits")
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--limit", action="append", default=[], help="KEY<=VALUE, KEY>=VALUE, or KEY:CLOCK<=VALUE")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    failures = []
    notes = []
    rows = []
    try:
        reports = [read_report(path) for path in arguments.report]
    except (ReportError, OSError) as error:
        print("timing: %s" % error, file=sys.stderr)
        return 1

    for path, figures in zip(arguments.report, reports):
        if figures.get("clock_tree", ["1"])[0] != "1":
            where = " ".join(figures.get("database", [path]))
            failures.append("no clock tree in %s" % where)
        if figures.get("top_parasitics", [""])[0] == "none":
            failures.append("the top's own nets carry no parasitics, since the top has no placed database")
        for key in ("parasitics", "slice_parasitics", "top_parasitics"):
            if figures.get(key, [""])[0] == "estimated":
                notes.append("%s: %s are estimated from the placement" % (path, key.replace("_", " ")))

    for limit in arguments.limit:
        match = re.fullmatch(r"(\w+(?::\w+)?)(<=|>=)(-?[\d.]+)", limit)
        if not match:
            print("timing: unparsed limit %s" % limit, file=sys.stderr)
            return 1
        key, relation, bound = match.group(1).replace(":", " "), match.group(2), float(match.group(3))
        found = [(path, figures[key]) for path, figures in zip(arguments.report, reports) if key in figures]
        if not found:
            measurable = all(figures.get("clock_tree", ["1"])[0] == "1" for figures in reports)
            failures.append("%s is %s" % (key, "missing from the report" if measurable else "not measured"))
            rows.append((key, "not measured", "%s %g" % (relation, bound), "fail"))
            continue
        for path, fields in found:
            if fields[0] == "none":
                failures.append("%s: no path for %s" % (path, key))
                rows.append((key, "no path", "%s %g" % (relation, bound), "fail"))
                continue
            try:
                value = float(fields[0])
            except ValueError:
                print("timing: %s: unparsed figure %s for %s" % (path, fields[0], key), file=sys.stderr)
                return 1
            passed = COMPARE[relation](value, bound)
            where = " ".join(fields[1:])
            rows.append((key, "%.1f" % value, "%s %g" % (relation, bound), "pass" if passed else "fail"))
            if not passed:
                failures.append("%s is %.1f ps, limit %s %g (%s)" % (key, value, relation, bound, where))

    with open(arguments.summary, "w") as summary:
        summary.write("%-28s %14s %10s %6s\n" % ("figure (ps)", "value", "limit", "result"))
        for row in rows:
            summary.write("%-28s %14s %10s %6s\n" % row)
        for note in notes:
            summary.write("note: %s\n" % note)
        for failure in dict.fromkeys(failures):
            summary.write("fail: %s\n" % failure)
        summary.write("%s\n" % ("FAIL" if failures else "PASS"))
    print(open(arguments.summary).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
