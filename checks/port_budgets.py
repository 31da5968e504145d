#!/usr/bin/env python3
"""The bank's port budgets against the arrival and required times that flat timing finds at every bank copy's pins."""

import argparse
import re
import sys


class BudgetError(Exception):
    pass


def sdc_value(text, name, path):
    match = re.search(rf"^\s*set\s+{name}\s+(-?[\d.]+)\s*$", text, re.M)
    if not match:
        raise BudgetError(f"{path}: no 'set {name}'")
    return float(match.group(1))


def read_budgets(path):
    text = open(path).read()
    budgets = {name: sdc_value(text, name, path) for name in ("input_max", "input_min", "output_max", "output_min")}
    for side in ("setup", "hold"):
        match = re.search(rf"set_clock_uncertainty\s+-{side}\s+([\d.]+)\s+\[get_clocks clk\]", text)
        if not match:
            raise BudgetError(f"{path}: no {side} uncertainty of clk")
        budgets[side] = float(match.group(1))
    return budgets


def read_pins(path):
    clocks, pins, period, corner = {}, [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[0] == "corner" and len(words) == 4:
                corner, period = words[1], float(words[3])
            elif words[0] == "clock" and len(words) == 4:
                clocks[words[1]] = float(words[2])
            elif words[0] in ("input", "output") and len(words) == 5:
                pins.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "unresolved":
                raise BudgetError(f"{path}:{number}: no leaf pin behind {words[1]}/{words[2]}")
            else:
                raise BudgetError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if period is None or not clocks or not pins:
        raise BudgetError(f"{path}: no corner, clocks or pins")
    if any(abs(value) > 1e6 for pin in pins for value in pin[3:]):
        raise BudgetError(f"{path}: unconstrained bank pins (infinite times)")
    return corner, period, clocks, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the bank's constraints")
    parser.add_argument("--slow", required=True, help="pin times of the slow corner")
    parser.add_argument("--fast", required=True, help="pin times of the fast corner")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        budgets = read_budgets(arguments.sdc)
        _, period, slow_clocks, slow_pins = read_pins(arguments.slow)
        _, _, fast_clocks, fast_pins = read_pins(arguments.fast)
    except (BudgetError, OSError, ValueError, IndexError) as error:
        sys.exit(f"budgets: FAIL {error}")

    # Used outside the bank, in ps: input delay after the mean clock arrival, and the output delay that the
    # required time leaves, both as the bank's constraints count them.
    worst = {}
    for corner, clocks, pins in (("slow", slow_clocks, slow_pins), ("fast", fast_clocks, fast_pins)):
        for direction, bank, name, late, early in pins:
            mean = clocks[bank]
            if direction == "input" and corner == "slow":
                key, used = ("input max", bank), late - mean
            elif direction == "input":
                key, used = ("input min", bank), early - mean
            elif corner == "slow":
                key, used = ("output max", bank), period + mean - budgets["setup"] - late
            else:
                key, used = ("output min", bank), mean + budgets["hold"] - early
            if key not in worst or (used > worst[key][0] if key[0].endswith("max") else used < worst[key][0]):
                worst[key] = (used, name)

    print(f"budgets: {arguments.label} bank budgets input {budgets['input_min']:.0f} to {budgets['input_max']:.0f} ps, "
          f"output {budgets['output_min']:.0f} to {budgets['output_max']:.0f} ps")
    failures = []
    banks = sorted({key[1] for key in worst})
    for kind in ("input max", "input min", "output max", "output min"):
        limit = budgets[kind.replace(" ", "_")]
        values = [(worst[(kind, bank)][0], bank, worst[(kind, bank)][1]) for bank in banks]
        for used, bank, name in values:
            over = used > limit if kind.endswith("max") else used < limit
            print(f"budgets: {kind:10s} {bank} {used:8.1f} ps at {name:24s} budget {limit:6.0f}"
                  f"{'  OVER' if over else ''}")
            if over:
                failures.append(f"{kind} of {bank} uses {used:.1f} ps at {name}, budget {limit:.0f} ps")
        loosest = min(values) if kind.endswith("max") else max(values)
        tightest = max(values) if kind.endswith("max") else min(values)
        print(f"budgets: {kind:10s} tightest copy {tightest[1]} ({tightest[0]:.1f} ps), loosest {loosest[1]} "
              f"({loosest[0]:.1f} ps)")
    for failure in failures:
        print(f"budgets: FAIL {failure}")
    if not failures:
        print(f"budgets: {arguments.label} PASS every copy within the bank's budgets")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
