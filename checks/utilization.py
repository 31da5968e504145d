#!/usr/bin/env python3
"""Utilization of the bank partition, and the channels between the bank copies and the die's aspect at the top."""

import argparse
import re
import sys

from layout import Layout, LayoutError, box, read_lef_sizes

FILL = re.compile(r"^(FILLER|DECAP)")
BANK_MASTER = "vwb_bank"
COLUMN_PAIRS = ({"u_bank1", "u_bank2"}, {"u_bank5", "u_bank6"})


def bank_utilization(arguments, sizes):
    layout = Layout(arguments.bank)
    low_x, low_y, high_x, high_y = layout.core()
    core_area = (high_x - low_x) * (high_y - low_y)
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = 0
    for component in layout.components:
        name, master, status = component[:3]
        if FILL.match(master):
            continue
        if status == "UNPLACED":
            unplaced += 1
        width, height, kind = sizes.get(master, (None, None, None))
        if width is None:
            raise LayoutError(f"{arguments.bank}: no LEF size for {master} ({name})")
        key = "macros" if kind.startswith("BLOCK") else "taps" if "WELLTAP" in kind else "cells"
        area[key] += width * height
    utilization = 100.0 * sum(area.values()) / core_area
    print(f"utilization: bank {arguments.bank}")
    print(f"utilization: core {high_x - low_x:.3f} x {high_y - low_y:.3f} um = {core_area:.1f} um2; cells "
          f"{area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f} um2")
    failures = []
    if unplaced:
        failures.append(f"{unplaced} bank components are not placed")
    low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
    print(f"utilization: bank {utilization:.1f}% (target {arguments.target:.0f}%, accepted {low:.0f} to {high:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"bank utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")
    return failures


def top_channels(arguments, sizes):
    layout = Layout(arguments.top)
    banks = {component[0]: box(component, sizes) for component in layout.components if component[1] == BANK_MASTER}
    if len(banks) != arguments.copies:
        raise LayoutError(f"{arguments.top}: {len(banks)} instances of {BANK_MASTER}, {arguments.copies} expected")
    rows = {}
    for name, outline in banks.items():
        rows.setdefault(round(outline[1], 2), []).append((outline[0], outline[2], name))
    failures = []
    print(f"utilization: top {arguments.top}")
    for y in sorted(rows):
        members = sorted(rows[y])
        print(f"utilization: row at y {y:.2f} um: {' '.join(member[2] for member in members)}")
        for (_, west_end, west), (east_start, _, east) in zip(members, members[1:]):
            gap = east_start - west_end
            if {west, east} in COLUMN_PAIRS:
                print(f"utilization:   column {west} to {east}: {gap:.3f} um")
                if gap <= 0:
                    failures.append(f"{west} and {east} overlap")
            else:
                print(f"utilization:   channel {west} to {east}: {gap:.3f} um")
                if gap > arguments.channel_max or gap < 0:
                    failures.append(f"channel {west} to {east} is {gap:.3f} um (0 to {arguments.channel_max} um)")
    if len(rows) != 2 or any(len(members) != arguments.copies // 2 for members in rows.values()):
        failures.append(f"banks stand in {len(rows)} rows, not two rows of {arguments.copies // 2}")
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    print(f"utilization: die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}:1 "
          f"(target {arguments.aspect}:1 within {arguments.aspect_tolerance})")
    if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
        failures.append(f"die aspect {aspect:.3f}:1, target {arguments.aspect}:1")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's DEF")
    parser.add_argument("--top", help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.1)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--preview", action="store_true", help="accept a missing top, as a preview of the bank")
    arguments = parser.parse_args()
    try:
        sizes = read_lef_sizes(arguments.lef)
        failures = bank_utilization(arguments, sizes)
        if arguments.top:
            failures += top_channels(arguments, sizes)
        elif not arguments.preview:
            failures.append("no top DEF; PREVIEW=1 gives the bank alone")
        else:
            print("utilization: PREVIEW without the top: channels and aspect are not measured")
    except (LayoutError, OSError, ValueError) as error:
        sys.exit(f"utilization: FAIL {error}")
    for failure in failures:
        print(f"utilization: FAIL {failure}")
    if not failures:
        print(f"utilization: {'PREVIEW ' if not arguments.top else ''}PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
