#!/usr/bin/env python3
"""Dump windows for the power run, from the FIGURE lines of a testbench run on the same netlist."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--skip-cycles", type=int, required=True, help="cycles into the sustained window first")
parser.add_argument("--cycles", type=int, required=True, help="cycles of workload to dump")
parser.add_argument("--period-ns", type=float, default=1.0)
parser.add_argument("--preview", action="store_true", help="accept a failing testbench run")
arguments = parser.parse_args()

text = open(arguments.log).read()
figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M))
needed = ("window_start_ns", "window_end_ns", "idle_start_ns", "idle_end_ns")
missing = [name for name in needed if name not in figures]
if missing:
    sys.exit(f"power: FAIL the testbench run gives no {' '.join(missing)}")
verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
if not verdict:
    sys.exit("power: FAIL the testbench run has no verdict")
if verdict[-1] != "PASS":
    if not arguments.preview:
        sys.exit(f"power: FAIL the testbench fails on this netlist ({verdict[-1]})")
    print(f"power: PREVIEW with a failing testbench run ({verdict[-1]})", file=sys.stderr)

start, end, idle_start, idle_end = (int(figures[name]) for name in needed)
workload_from = start + round(arguments.skip_cycles * arguments.period_ns)
workload_to = workload_from + round(arguments.cycles * arguments.period_ns)
if workload_to > end or idle_end <= idle_start or idle_start < end:
    sys.exit(f"power: FAIL windows do not fit: workload {start} to {end} ns, wanted {workload_from} to {workload_to}, "
             f"idle {idle_start} to {idle_end} ns")
print(f"+workload_from_ns={workload_from} +workload_to_ns={workload_to} +idle_from_ns={idle_start} "
      f"+idle_to_ns={idle_end}")
