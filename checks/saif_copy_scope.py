#!/usr/bin/env python3
"""Writes a SAIF file whose one scope comes from another SAIF file of the same netlist, for the checks' self-tests."""

import argparse
import re
import sys


def scope_lines(lines, scope):
    """First and last line index of the scope, given as instance names joined by '/'."""
    stack, depth, start = [], 0, None
    for number, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"^\(INSTANCE\s+(\S+)", text)
        if match:
            stack.append((match.group(1).lstrip("\\"), depth))
            if start is None and "/".join(name for name, _ in stack) == scope:
                start, start_depth = number, depth
        depth += text.count("(") - text.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()
        if start is not None and depth <= start_depth:
            return start, number
    sys.exit(f"saif: no scope {scope}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--into", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    source = open(arguments.source).readlines()
    target = open(arguments.into).readlines()
    first, last = scope_lines(source, arguments.scope)
    into_first, into_last = scope_lines(target, arguments.scope)
    with open(arguments.output, "w") as handle:
        handle.writelines(target[:into_first] + source[first:last + 1] + target[into_last + 1:])


if __name__ == "__main__":
    main()
