"""Target netlist of a functional ECO: the patched bank's synthesized netlist in the start layout's terms.

Every register that the start layout holds as a scan flop becomes that scan flop again (same master), on the
same place in the same chain; new registers become scan flops of the same drive and go into the chain of a
named neighbour; scan outputs are driven by the chain ends as in the start. The layout tool then changes the
start only where the signals of registers, macros and ports differ.
"""

import argparse
import re
import sys

from netlist import Netlist

BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN = re.compile(r"^SDF[HL]x(\d+)_ASAP7_75t_(\w+)$")
PLAIN = re.compile(r"^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$")


def chain_source(start, net):
    """The flop (its name) or port behind a scan net, through buffers, delay cells and inverter pairs."""
    seen = 0
    inverted = False
    first = net
    while net in start.drivers:
        cell, pin = start.drivers[net]
        master = start.master(cell)
        if SCAN.match(master) or PLAIN.match(master):
            if inverted:
                raise SystemExit(f"scan net {first}: an odd number of inverters behind it")
            return ("flop", cell)
        if INVERTERS.match(master):
            inverted = not inverted
        elif not BUFFERS.match(master):
            raise SystemExit(f"scan net {net}: driven by {master} {cell}, not a buffer")
        net = start.pins(cell)["A"]
        seen += 1
        if seen > 50:
            raise SystemExit(f"scan net {net}: buffer chain too long")
    if re.match(r"^scan_in\[\d+\]$", net) and not inverted:
        return ("port", net)
    raise SystemExit(f"scan net {net}: no driver in the start netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start layout's netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--after", required=True, help="flop of the start after which new flops are chained")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)

    # START CHAINS
    predecessor = {}
    for name, (master, pins) in start.cells.items():
        if SCAN.match(master):
            predecessor[name] = chain_source(start, pins["SI"])
    tails = {}
    for port in range(64):
        net = f"scan_out[{port}]"
        if net in start.drivers:
            tails[net] = chain_source(start, net)

    # NEW REGISTERS
    plain = {name for name, (master, _) in patched.cells.items() if PLAIN.match(master)}
    kept_plain = {name for name, (master, _) in start.cells.items() if PLAIN.match(master)}
    new = sorted(name for name in plain if name not in start.cells)
    missing = sorted(name for name in predecessor if name not in patched.cells)
    if missing:
        raise SystemExit(f"scan flops of the start missing in the patched netlist: {missing[:5]}")
    if args.after not in predecessor:
        raise SystemExit(f"{args.after}: not a scan flop of the start")

    # New flops follow args.after, and its old successor follows the last new one.
    successor = [name for name, source in predecessor.items() if source == ("flop", args.after)]
    tail_after = [port for port, source in tails.items() if source == ("flop", args.after)]
    chain_prev = args.after
    for name in new:
        predecessor[name] = ("flop", chain_prev)
        chain_prev = name
    for name in successor:
        predecessor[name] = ("flop", chain_prev)
    for port in tail_after:
        tails[port] = ("flop", chain_prev)

    def qn_net(source):
        kind, name = source
        if kind == "port":
            return name
        return patched.pins(name)["QN"]

    # REWRITE
    text = patched.text
    edits = []
    for name in sorted(plain):
        if name in kept_plain:
            continue
        master, pins = patched.cells[name]
        if name in start.cells:
            scan_master = start.master(name)
        else:
            edge, drive, flavour = PLAIN.match(master).groups()
            scan_master = f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"
        if name not in predecessor:
            raise SystemExit(f"{name}: a register of the patched netlist that the start neither chains nor keeps")
        body = ",\n".join(f"    .{pin}({net})" for pin, net in
                          [("CLK", pins["CLK"]), ("D", pins["D"]), ("QN", pins["QN"]),
                           ("SE", args.scan_enable), ("SI", qn_net(predecessor[name]))])
        edits.append((patched.spans[name], f"  {scan_master} \\{name} (\n{body}\n  );"))
    for port, source in tails.items():
        driver, pin = patched.drivers[port]
        master, pins = patched.cells[driver]
        if not BUFFERS.match(master):
            raise SystemExit(f"{port}: driven by {master} in the patched netlist")
        edits.append((patched.spans[driver], f"  {master} {driver} (\n    .A({qn_net(source)}),\n    .Y({port})\n  );"))
    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    with open(args.output, "w") as out:
        out.write(text)
    with open(args.report, "w") as out:
        out.write(f"scan flops chained as in the start: {len(plain) - len(kept_plain & plain) - len(new)}\n")
        out.write(f"registers kept without scan: {len(kept_plain & plain)}\n")
        out.write(f"new registers chained after {args.after}: {' '.join(new)}\n")
    print(f"Target: {len(new)} new scan flops after {args.after}, {len(edits)} cells rewritten")


if __name__ == "__main__":
    main()
