#!/usr/bin/env python3
"""Write a sign-off configuration that feeds the engine's supplies at bump points.

The written file includes the engine's own configuration and adds [power] sources on
every M9 supply strap, one bump every PITCH um along the strap, centred on the die's
middle. A bump lands on LANDING um of the strap, taken as points 2 um apart; a landing
of 0 gives one point a bump.
"""

import argparse
import re
import sys


def straps(def_text, net, layer):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins = def_text[def_text.index("\nPINS"):def_text.index("END PINS")]
    found = []
    for block in re.split(r"\n\s*- ", pins):
        words = block.split()
        if not words or words[0] != net:
            continue
        origin = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", block)
        if not origin:
            sys.exit(f"bump-sources: pin {net} is not placed with orientation N")
        x0, y0 = int(origin.group(1)), int(origin.group(2))
        for x1, y1, x2, y2 in re.findall(rf"LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            box = [(x0 + int(x1)) / units, (y0 + int(y1)) / units, (x0 + int(x2)) / units, (y0 + int(y2)) / units]
            found.append(box)
    if not found:
        sys.exit(f"bump-sources: no {layer} shape of pin {net}")
    return found


def points(box, pitch, landing):
    x = (box[0] + box[2]) / 2
    low, high = box[1], box[3]
    middle = (low + high) / 2
    steps = int((high - low) / 2 / pitch)
    centres = [middle + k * pitch for k in range(-steps, steps + 1)]
    offsets = [0.0] if landing <= 0 else [o - landing / 2 for o in range(0, int(landing) + 1, 2)]
    return [(x, c + o) for c in centres for o in offsets if low < c + o < high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="configuration to include")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--landing", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    lines = [f'include = "{args.config}"', "", "[power]"]
    for net in args.nets:
        feed = [p for box in straps(text, net, args.layer) for p in points(box, args.pitch, args.landing)]
        listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in feed)
        lines.append(f"sources.{net} = [{listed}]")
        print(f"bump-sources: {net} fed at {len(feed)} points on {args.layer}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
