#!/usr/bin/env python3
"""Turn a VCD of the design's nets into SAIF on the cells' pins, which OpenSTA's read_saif annotates.

OpenSTA looks up a SAIF net by name in its instance, so each net's durations are written under every leaf cell
that the net reaches, as that cell's pin.
"""

import argparse
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_netlist


class VcdError(Exception):
    pass


def pin_map(modules, module_name):
    """Net bit of a module -> [(leaf instance, pin name)]; hierarchical instances are left to their own scope."""
    module = modules[module_name]
    pins = defaultdict(list)
    for cell, name, connections in module.instances:
        if cell in modules:
            continue
        for pin, bits in connections.items():
            if len(bits) == 1:
                pins[bits[0]].append((name, pin))
            else:
                for offset, bit in enumerate(bits):
                    pins[bit].append((name, f"{pin}[{len(bits) - 1 - offset}]"))
    return pins


def read_vcd(path, scopes):
    """Durations of every bit of the variables in the given scopes, for each stretch between $dumpvars or $dumpon
    and the next $dumpoff: [(duration, {(scope, bit): [t0, t1, tx, tc]})]."""
    codes = defaultdict(list)     # code -> [(scope, name, width, low index)]
    stack = []
    timescale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$timescale":
                timescale = " ".join(words[1:-1]) if len(words) > 2 else next(handle).strip()
            elif words[0] == "$var":
                scope = ".".join(stack)
                if scope in scopes:
                    width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                    low = 0
                    if len(words) > 6 and re.fullmatch(r"\[\d+:\d+\]", words[5]):
                        low = min(int(value) for value in words[5][1:-1].split(":"))
                    codes[code].append((scope, name, width, low))
            elif words[0] == "$enddefinitions":
                break
        if timescale is None or not codes:
            raise VcdError(f"{path}: no $timescale or no variable in the scopes {' '.join(scopes)}")

        segments = []
        stats = values = None
        start = now = None

        def change(code, value, time):
            for scope, name, width, low in codes.get(code, ()):
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                for offset in range(width):
                    bit = name if width == 1 else f"{name}[{low + width - 1 - offset}]"
                    key = (scope, bit)
                    new = value[offset]
                    old, since = values.get(key, ("x", time))
                    record = stats.setdefault(key, [0, 0, 0, 0])
                    record["01".index(old) if old in "01" else 2] += time - since
                    if old in "01" and new in "01" and old != new:
                        record[3] += 1
                    values[key] = (new, time)

        def close():
            for key, (value, since) in values.items():
                stats[key]["01".index(value) if value in "01" else 2] += now - since
            if now <= start:
                raise VcdError(f"{path}: an empty dump window at {start}")
            segments.append((now - start, stats))

        dumping = False
        for line in handle:
            if line.startswith("#"):
                now = int(line[1:])
            elif line.startswith(("$dumpvars", "$dumpon")):
                if dumping:
                    close()
                dumping, stats, values, start = True, {}, {}, now
            elif line.startswith("$dumpoff"):
                if dumping:
                    close()
                dumping = False
            elif not dumping:
                continue
            elif line[0] in "01xzXZ":
                change(line[1:].strip(), line[0].lower(), now)
            elif line[0] in "bB":
                value, code = line[1:].split()
                change(code, value.lower(), now)
        if dumping:
            close()
    if not segments:
        raise VcdError(f"{path}: no dump window")
    return timescale, segments


def write_saif(path, arguments, modules, scopes, maps, timescale, duration, stats):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "")', '(PROGRAM_NAME "checks")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})", f"(INSTANCE {arguments.instance}"]
    pins_written = 0
    for scope, (module_name, instance) in scopes.items():
        by_cell = defaultdict(list)
        for (vcd_scope, bit), record in stats.items():
            if vcd_scope == scope:
                for cell, pin in maps[module_name].get(bit, ()):
                    by_cell[cell].append((pin, record))
        if instance:
            lines.append(f"(INSTANCE {instance}")
        for cell, entries in by_cell.items():
            lines.append(f"(INSTANCE {cell} (NET")
            for pin, (t0, t1, tx, tc) in entries:
                lines.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
                pins_written += 1
            lines.append("))")
        if instance:
            lines.append(")")
    lines += [")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins_written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--saif", action="append", required=True,
                        help="NAME=FILE, one for each dump window in order")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the VCD scope of the top instance, dot-separated")
    parser.add_argument("--instance", default="dut", help="the SAIF instance name for the top")
    arguments = parser.parse_args()
    try:
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise VcdError(f"no module {arguments.top}")
        scopes = {arguments.scope: (arguments.top, "")}
        for cell, name, _ in modules[arguments.top].instances:
            if cell in modules:
                scopes[f"{arguments.scope}.{name}"] = (cell, name)
        timescale, segments = read_vcd(arguments.vcd, scopes)
        if len(segments) != len(arguments.saif):
            raise VcdError(f"{arguments.vcd} has {len(segments)} dump windows, {len(arguments.saif)} expected")
    except (VcdError, NetlistError, OSError, ValueError) as error:
        sys.exit(f"saif: FAIL {error}")

    maps = {module_name: pin_map(modules, module_name) for module_name, _ in scopes.values()}
    for target, (duration, stats) in zip(arguments.saif, segments):
        name, _, path = target.partition("=")
        pins = write_saif(path, arguments, modules, scopes, maps, timescale, duration, stats)
        print(f"saif: {name}: {len(stats)} net bits over {duration} x {timescale}, {pins} cell pins in {path}")
        if pins == 0:
            sys.exit(f"saif: FAIL {name}: no cell pin found for the dumped nets")


if __name__ == "__main__":
    main()
