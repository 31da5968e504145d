#!/usr/bin/env python3
"""Slack of every mode and corner of flat timing, from the sessions' logs."""

import re
import sys

FIGURES = re.compile(r"^flat: (PREVIEW|routed) (\w+) (\w+) setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+) \(ps\)$")

failures = []
print(f"flat: {'mode':6s} {'corner':6s} {'setup WNS':>10s} {'TNS':>10s} {'hold WNS':>10s} {'TNS':>10s}  (ps)")
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"flat: FAIL {error}")
    figures = [FIGURES.match(line) for line in lines if FIGURES.match(line)]
    if len(figures) != 1 or "flat: done" not in lines:
        sys.exit(f"flat: FAIL {path} has no complete result; see the log")
    kind, mode, corner, setup, setup_total, hold, hold_total = figures[0].groups()
    print(f"flat: {mode:6s} {corner:6s} {float(setup):10.1f} {float(setup_total):10.1f} {float(hold):10.1f} "
          f"{float(hold_total):10.1f}  {kind}")
    for line in lines:
        if line.startswith(("flat: top ", "flat: bank ")) and path == sys.argv[1]:
            print(line)
        if line.startswith("flat: worst"):
            print(f"flat:   {mode} {corner} {line[len('flat: '):]}")
    if float(setup) < 0 or float(hold) < 0:
        failures.append(f"{mode} {corner}: setup {float(setup):.1f} ps, hold {float(hold):.1f} ps")
for failure in failures:
    print(f"flat: FAIL {failure}")
sys.exit(1 if failures else 0)
