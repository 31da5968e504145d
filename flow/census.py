#!/usr/bin/env python3
"""Sums the delay-cell census of one level (flow/census.tcl) by the class of path that each cell serves.

For each class: the delay cells and their area, how many the hold repair placed (named hold*) and how many the
setup repair's rebuffering took (named rebuffer*), and the hold window of their paths at each corner as the
median over the class: launch and capture clock arrival, hold time, slack, and the delay that the delay cells
on the path add. Port buffers and clock buffers follow. Exits non-zero on a table that it cannot read.
"""
import argparse
import statistics
import sys
from collections import defaultdict


def number(text):
    return None if text == "-" else float(text)


def median(values):
    values = [v for v in values if v is not None]
    return "-" if not values else f"{statistics.median(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="census table of one level")
    parser.add_argument("--title", default="", help="heading of the summary")
    args = parser.parse_args()
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows or "kind" not in header:
        sys.exit(f"census: {args.table} holds no census")
    for row in rows:
        if len(row) != len(header):
            sys.exit(f"census: unparsed row for {row.get('instance')}")
    delay = [r for r in rows if r["kind"] == "delay"]
    classes = defaultdict(list)
    for row in delay:
        classes[row["class"]].append(row)
    total_area = sum(float(r["area"]) for r in delay)
    print(args.title)
    columns = ("class", "cells", "area um2", "hold", "rebuf", "FF launch", "FF capture", "FF hold", "FF slack",
               "FF added", "SS launch", "SS capture", "SS hold", "SS slack", "SS added")
    print("\t".join(columns))
    for name, members in sorted(classes.items(), key=lambda item: -sum(float(r["area"]) for r in item[1])):
        line = [name, str(len(members)), f"{sum(float(r['area']) for r in members):.1f}",
                str(sum(r["instance"].startswith("hold") for r in members)),
                str(sum(r["instance"].startswith("rebuffer") for r in members))]
        for corner in ("fast", "slow"):
            for field in ("launch", "capture", "hold", "slack", "added"):
                line.append(median(number(r[f"{corner}_{field}"]) for r in members))
        print("\t".join(line))
    print(f"all delay cells\t{len(delay)}\t{total_area:.1f}")
    for kind in ("port_buffer", "clock_buffer"):
        members = [r for r in rows if r["kind"] == kind]
        print(f"{kind}\t{len(members)}\t{sum(float(r['area']) for r in members):.1f}")


if __name__ == "__main__":
    main()
