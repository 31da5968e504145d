#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's, from report_power of the same database and corner,
and the stopped bank clocks of the idle window."""

import argparse
import re
import sys

ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)\s*$")


class PowerError(Exception):
    pass


def read_power(path):
    groups = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise PowerError(f"{path}: report_power table not found or incomplete")
    return groups


def annotated_share(path):
    counts = {}
    for line in open(path):
        match = ANNOTATION.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total or "unannotated" not in counts:
        raise PowerError(f"{path}: no activity annotation summary")
    return 100.0 * (total - counts["unannotated"]) / total


def clock_roots(netlist, module, port):
    """Cell pins that the module's clock port drives directly, as (instance, pin)."""
    text = open(netlist).read()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise PowerError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    roots = []
    for cell, instance, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net == port:
                roots.append((instance.lstrip("\\"), pin))
    if not roots:
        raise PowerError(f"{netlist}: nothing in {module} reads its {port} port")
    return roots


def toggle_counts(path, wanted):
    """Toggle counts of the wanted (scope path, pin) items of a SAIF file, scopes joined by '/'."""
    found, scopes, depth = {}, [], 0
    for line in open(path):
        text = line.strip()
        match = re.match(r"^\(INSTANCE\s+(\S+)", text)
        if match:
            scopes.append((match.group(1).lstrip("\\"), depth))
        else:
            match = re.match(r"^\((\w+)\s+\(T0.*\(TC\s+(\d+)\)\)$", text)
            path_name = "/".join(name for name, _ in scopes)
            if match and (path_name, match.group(1)) in wanted:
                found[(path_name, match.group(1))] = int(match.group(2))
        depth += text.count("(") - text.count(")")
        while scopes and depth <= scopes[-1][1]:
            scopes.pop()
    missing = [item for item in wanted if item not in found]
    if missing:
        raise PowerError(f"{path}: no toggle count of {'/'.join(missing[0])} and {len(missing) - 1} more")
    return found


def idle_clocks(folder, netlist, module, scope, banks):
    """The specification's rule that an idle buffer's bank clocks stop: the pins behind each copy's clock port
    toggle in the workload window and never in the idle window."""
    roots = clock_roots(netlist, module, "clk")
    wanted = {(f"{scope}/{bank}/{instance}", pin): bank for bank in banks for instance, pin in roots}
    busy = toggle_counts(f"{folder}/workload.saif", wanted)
    idle = toggle_counts(f"{folder}/idle.saif", wanted)
    for bank in banks:
        items = [item for item, owner in wanted.items() if owner == bank]
        workload_toggles = max(busy[item] for item in items)
        idle_toggles = max(idle[item] for item in items)
        if workload_toggles == 0:
            raise PowerError(f"{bank}: its clock never toggles in the workload window, so idle gating can't be told")
        print(f"power: {bank} clock toggles {workload_toggles} times in the workload window and {idle_toggles} "
              f"when idle")
        if idle_toggles:
            raise PowerError(f"{bank}: its clock toggles {idle_toggles} times in the idle window, where the "
                             f"specification stops it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins with activity")
    parser.add_argument("--label", default="")
    parser.add_argument("--bank-netlist", required=True, help="the bank's netlist, for the cells behind its clock port")
    parser.add_argument("--bank-module", default="vwb_bank")
    parser.add_argument("--scope", default="dut", help="the top's scope in the SAIF files")
    parser.add_argument("--banks", nargs="+", required=True, help="the bank copies' instance names")
    arguments = parser.parse_args()
    try:
        idle_clocks(arguments.folder, arguments.bank_netlist, arguments.bank_module, arguments.scope, arguments.banks)
        figures = {}
        for name in ("workload", "idle"):
            groups = read_power(f"{arguments.folder}/{name}.power")
            share = annotated_share(f"{arguments.folder}/{name}.annotation")
            cells = groups["Total"] - groups["Macro"] - groups["Pad"]
            figures[name] = cells
            print(f"power: {arguments.label} {name:8s} standard cells {1e3 * cells:8.3f} mW (sequential "
                  f"{1e3 * groups['Sequential']:.3f}, combinational {1e3 * groups['Combinational']:.3f}, clock "
                  f"{1e3 * groups['Clock']:.3f}); macros apart {1e3 * groups['Macro']:.3f} mW; "
                  f"{share:.1f}% of pins annotated")
            if share < arguments.coverage:
                raise PowerError(f"{name}: only {share:.1f}% of pins have activity (at least {arguments.coverage}%)")
        if figures["workload"] <= 0:
            raise PowerError("no workload power")
    except (PowerError, OSError) as error:
        sys.exit(f"power: FAIL {error}")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"power: {verdict} {arguments.label} idle ratio {ratio:.2f}% (the specification's limit {arguments.limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
