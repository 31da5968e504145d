#!/usr/bin/env python3
"""Feed points of the supply rails for the sign-off's drop analysis, from the floorplan's bump sites."""

import argparse
import csv
import re
import sys

POINT_STEP = 4.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="bumps.csv of the power stage (net,x,y,pad)")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top, for its die")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"sources: no UNITS or DIEAREA in {args.def_file}")
    scale = float(units.group(1))
    die_low, die_high = int(die.group(2)) / scale, int(die.group(4)) / scale

    # Each bump feeds its strap along the length of its pad: points every POINT_STEP um from one end to the other.
    points = {}
    with open(args.bumps) as handle:
        for row in csv.DictReader(handle):
            x, y, pad = float(row["x"]), float(row["y"]), float(row["pad"])
            low, high = max(y - pad / 2, die_low), min(y + pad / 2, die_high)
            count = int((high - low) // POINT_STEP)
            for step in range(count + 1):
                points.setdefault(row["net"], []).append((x, round(low + step * POINT_STEP, 3)))
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"sources: bumps of {sorted(points)}, not VDD and VSS")

    with open(args.output, "w") as handle:
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                handle.write(f'  ["{args.layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    print(f"sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points on {args.layer} in {args.output}")


if __name__ == "__main__":
    main()
