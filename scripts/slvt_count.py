#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError("COMPONENTS declares %s cells, %d read" % (section.group(1), len(masters)))
    return masters


def masters_of_verilog(text):
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    if not masters:
        raise ValueError("no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist or DEF")
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0)
    arguments = parser.parse_args()

    failed = False
    print("%-48s %8s %8s %8s %7s" % ("file", "cells", "slvt", "other", "share"))
    for path in arguments.inputs:
        try:
            text = open(path).read()
            masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
        except (OSError, ValueError) as error:
            print("slvt: %s: %s" % (path, error), file=sys.stderr)
            failed = True
            continue
        counted = 0
        slvt = 0
        other = 0
        for master in masters:
            match = CELL.match(master)
            if not match:
                other += 1
                continue
            if PHYSICAL.match(match.group(1)):
                continue
            counted += 1
            if match.group(2) == "SL":
                slvt += 1
        if counted == 0:
            print("slvt: %s holds no standard cell" % path, file=sys.stderr)
            failed = True
            continue
        share = 100.0 * slvt / counted
        print("%-48s %8d %8d %8d %6.1f%%" % (path, counted, slvt, other, share))
        if share > arguments.limit:
            print("slvt: %s has %.1f%% SLVT cells, over %g%%" % (path, share, arguments.limit), file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
