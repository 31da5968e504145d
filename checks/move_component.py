#!/usr/bin/env python3
"""Copy a DEF with one component moved, as the bad input of a self-test."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--component", required=True)
parser.add_argument("--dx", type=float, default=0.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
arguments = parser.parse_args()

text = open(arguments.input).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
entry = re.compile(rf"(-\s+{re.escape(arguments.component)}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.S)


def move(match):
    x = int(match.group(2)) + round(arguments.dx * units)
    y = int(match.group(3)) + round(arguments.dy * units)
    return f"{match.group(1)}{x} {y}"


text, count = entry.subn(move, text, count=1)
if count != 1:
    sys.exit(f"move: no placed component {arguments.component} in {arguments.input}")
open(arguments.output, "w").write(text)
print(f"move: {arguments.component} moved by {arguments.dx}, {arguments.dy} um")
