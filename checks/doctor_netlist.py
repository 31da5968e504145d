#!/usr/bin/env python3
"""Copy a netlist with one deliberate fault, as the bad input of a check's self-test."""

import argparse
import json
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"doctor: no instance {name}")
    end = text.find(";", start)
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name as in the netlist, without escape")
    target.add_argument("--chain", nargs=2, metavar=("JSON", "CHAIN"), help="the middle flop of a traced chain")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", nargs=2, metavar=("PIN", "VALUE"), help="tie an input pin to 1'b0 or 1'b1")
    fault.add_argument("--hold", action="store_true", help="feed a flop's D from its own QN, so reset never reaches it")
    arguments = parser.parse_args()

    if arguments.chain:
        chains = json.load(open(arguments.chain[0]))["chains"]
        flops = next(chain["flops"] for chain in chains if chain["chain"] == int(arguments.chain[1]))
        arguments.instance = flops[len(flops) // 2]
    text = open(arguments.input).read()
    start, end = instance_span(text, arguments.instance)
    cell = text[start:end]
    if arguments.tie:
        pin, value = arguments.tie
        changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", cell)
    else:
        output = re.search(r"\.QN\(([^()]*)\)", cell)
        if not output:
            sys.exit(f"doctor: {arguments.instance} has no QN")
        changed, count = re.subn(r"\.D\([^()]*\)", f".D({output.group(1)})", cell)
    if count != 1:
        sys.exit(f"doctor: {arguments.instance}: pin not found exactly once")
    open(arguments.output, "w").write(text[:start] + changed + text[end:])
    print(f"doctor: {arguments.instance} changed to {' '.join(changed.split())[:120]}")


if __name__ == "__main__":
    main()
