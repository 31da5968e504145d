#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's, from report_power of the same database and corner."""

import argparse
import re
import sys

ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)\s*$")


class PowerError(Exception):
    pass


def read_power(path):
    groups = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise PowerError(f"{path}: report_power table not found or incomplete")
    return groups


def annotated_share(path):
    counts = {}
    for line in open(path):
        match = ANNOTATION.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total or "unannotated" not in counts:
        raise PowerError(f"{path}: no activity annotation summary")
    return 100.0 * (total - counts["unannotated"]) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins with activity")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        figures = {}
        for name in ("workload", "idle"):
            groups = read_power(f"{arguments.folder}/{name}.power")
            share = annotated_share(f"{arguments.folder}/{name}.annotation")
            cells = groups["Total"] - groups["Macro"] - groups["Pad"]
            figures[name] = cells
            print(f"power: {arguments.label} {name:8s} standard cells {1e3 * cells:8.3f} mW (sequential "
                  f"{1e3 * groups['Sequential']:.3f}, combinational {1e3 * groups['Combinational']:.3f}, clock "
                  f"{1e3 * groups['Clock']:.3f}); macros apart {1e3 * groups['Macro']:.3f} mW; "
                  f"{share:.1f}% of pins annotated")
            if share < arguments.coverage:
                raise PowerError(f"{name}: only {share:.1f}% of pins have activity (at least {arguments.coverage}%)")
        if figures["workload"] <= 0:
            raise PowerError("no workload power")
    except (PowerError, OSError) as error:
        sys.exit(f"power: FAIL {error}")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"power: {verdict} {arguments.label} idle ratio {ratio:.2f}% (the specification's limit {arguments.limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
