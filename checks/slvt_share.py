#!/usr/bin/env python3
"""Share of SLVT standard cells per level and over the whole design, every bank copy counted."""

import argparse
import re
import sys

from layout import Layout, LayoutError

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram7_64x256", "vwb_bank")


def count(path):
    counts = {"R": 0, "L": 0, "SL": 0, "physical": 0, "macro": 0}
    for name, master, *_ in Layout(path).components:
        if master in MACROS:
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif FLAVOUR.search(master):
            counts[FLAVOUR.search(master).group(1)] += 1
        else:
            raise LayoutError(f"{path}: cell {name} of {master} is of no known kind")
    counts["cells"] = counts["R"] + counts["L"] + counts["SL"]
    if counts["cells"] == 0:
        raise LayoutError(f"{path}: no standard cells")
    return counts


def line(label, counts):
    share = 100.0 * counts["SL"] / counts["cells"]
    print(f"slvt: {label:24s} {counts['cells']:8d} cells, SLVT {counts['SL']:7d} ({share:5.2f}%), "
          f"LVT {counts['L']:8d}, RVT {counts['R']:5d}; apart: {counts['physical']:7d} taps, fillers and decaps, "
          f"{counts['macro']} macros")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's DEF")
    parser.add_argument("--top", help="the top's DEF")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--preview", action="store_true", help="accept a missing top, as a preview of the bank")
    arguments = parser.parse_args()
    try:
        bank = count(arguments.bank)
        top = count(arguments.top) if arguments.top else None
    except (LayoutError, OSError) as error:
        sys.exit(f"slvt: FAIL {error}")
    if top is None and not arguments.preview:
        sys.exit("slvt: FAIL no top DEF; PREVIEW=1 gives the bank alone")

    print(f"slvt: bank {arguments.bank}, top {arguments.top or 'none'}")
    shares = [line("bank", bank)]
    if top:
        shares.append(line("top's own cells", top))
        design = {key: top[key] + arguments.copies * bank[key] for key in bank}
        shares.append(line(f"design, {arguments.copies} bank copies", design))
    else:
        print("slvt: PREVIEW without the top: the design's share is not measured")
    # The limit holds for the whole design; the bank alone stands in for it in a preview.
    judged = shares[-1]
    if judged > arguments.limit:
        sys.exit(f"slvt: FAIL {judged:.2f}% SLVT, over the specification's limit of {arguments.limit:.0f}%")
    print(f"slvt: {'PREVIEW ' if top is None else ''}PASS {judged:.2f}% SLVT (limit {arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
