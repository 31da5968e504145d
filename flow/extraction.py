#!/usr/bin/env python3

import argparse
import statistics
import sys

HEADER = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
    "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
    "*GROUND_NETS",
}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CLOCK_PINS = {"CLK", "clk"}
CLASSES = ["bank inputs", "bank outputs", "clock", "long", "other"]


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("ground", "coupling", "resistance", "pins")

    def __init__(self):
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.pins = []                     # (instance, pin, direction, cell)

    @property
    def total(self):
        return self.ground + self.coupling


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = 1e3
    res_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                # NETS
                if section in ("CAP", "RES") and key[0].isdigit():
                    if section == "CAP" and len(fields) == 3:
                        net.ground += float(fields[2]) * cap_scale
                    elif section == "CAP" and len(fields) == 4:
                        net.coupling += float(fields[3]) * cap_scale
                    elif section == "RES" and len(fields) == 4:
                        net.resistance += float(fields[3]) * res_scale
                    else:
                        raise SpefError("bad element")
                elif section == "CONN" and key in ("*I", "*P"):
                    node = fields[1].split(":")
                    if key == "*I" and len(node) != 2:
                        raise SpefError("bad pin")
                    instance = names.get(node[0], node[0]) if key == "*I" else None
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    net.pins.append((instance, node[-1], fields[2], cell))
                elif key == "*D_NET" and len(fields) == 3:
                    name = names.get(fields[1], fields[1])
                    if name in nets:
                        raise SpefError(f"net {name} twice")
                    net = nets[name] = Net()
                    section = "NET"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key[1:]
                elif key == "*END" and net is not None:
                    net = None
                    section = None

                # HEADER
                elif section == "NAME_MAP" and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
                elif section == "PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                elif key in ("*NAME_MAP", "*PORTS") and len(fields) == 1:
                    section = key[1:]
                elif key in HEADER and section is None:
                    if key == "*C_UNIT":
                        cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    elif key == "*R_UNIT":
                        res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                else:
                    raise SpefError("not understood")
            except (SpefError, ValueError, IndexError, KeyError) as error:
                raise SpefError(f"{path}:{number}: {error}: {line.strip()[:120]}") from None
    if net is not None:
        raise SpefError(f"{path}: ends inside a net")
    return nets


def clock_nets_of(nets):
    """Nets that reach a clock pin through buffers and inverters only."""
    output_net = {}
    for name, net in nets.items():
        for instance, pin, direction, cell in net.pins:
            if direction == "O" and instance is not None:
                output_net[instance] = name
    clocks = set()
    changed = True
    while changed:
        changed = False
        for name, net in nets.items():
            if name in clocks:
                continue
            for instance, pin, direction, cell in net.pins:
                if direction != "I" or instance is None:
                    continue
                through = (cell or "").startswith(("BUF", "INV", "CKINV", "HB")) and output_net.get(instance) in clocks
                if pin in CLOCK_PINS or through:
                    clocks.add(name)
                    changed = True
                    break
    return clocks


def classify(name, net, reference, block, clocks, long_cap, ports):
    if ports:
        bank_pins = [direction for instance, pin, direction, cell in net.pins if instance is None]
    else:
        bank_pins = [direction for instance, pin, direction, cell in net.pins if cell == block]
    if "O" in bank_pins:
        return "bank outputs"
    if bank_pins:
        return "bank inputs"
    if name in clocks:
        return "clock"
    if reference.total >= long_cap:
        return "long"
    return "other"


def relative(value, reference):
    return (value - reference) / reference if reference > 0 else 0.0


def summary(rows, min_cap):
    count = len(rows)
    flow_cap = sum(row[1].total for row in rows)
    signoff_cap = sum(row[2].total for row in rows)
    cap_ratios = [relative(row[1].total, row[2].total) for row in rows if row[2].total >= min_cap]
    res_ratios = [relative(row[1].resistance, row[2].resistance) for row in rows if row[2].total >= min_cap]
    worst = max(rows, key=lambda row: abs(relative(row[1].total, row[2].total)) if row[2].total >= min_cap else -1)
    return {
        "count": count,
        "flow C": flow_cap,
        "signoff C": signoff_cap,
        "flow ground": sum(row[1].ground for row in rows),
        "signoff ground": sum(row[2].ground for row in rows),
        "median dC": statistics.median(cap_ratios) if cap_ratios else 0.0,
        "worst dC": relative(worst[1].total, worst[2].total),
        "worst net": worst[0],
        "flow R": sum(row[1].resistance for row in rows),
        "signoff R": sum(row[2].resistance for row in rows),
        "median dR": statistics.median(res_ratios) if res_ratios else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description="Two extractions of one routed design, net by net and by class.")
    parser.add_argument("flow", help="SPEF of the flow's extraction")
    parser.add_argument("signoff", help="SPEF of the sign-off's extraction of the same database")
    parser.add_argument("--block", default="vwb_bank", help="cell of the hardened partitions")
    parser.add_argument("--ports", action="store_true",
                        help="the boundary is the design's own ports, as in the bank's own extraction")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line; default traced from the pins")
    parser.add_argument("--long-cap", type=float, default=30.0, help="fF of a long net (sign-off's total)")
    parser.add_argument("--min-cap", type=float, default=1.0, help="fF below which a net is left out of ratios")
    parser.add_argument("--unwired", action="append", default=[],
                        help="net that only one side may lack, as an unconnected port; may repeat")
    parser.add_argument("--net", action="append", default=[], help="net to print in full; may repeat")
    parser.add_argument("--csv", help="file for the per-net figures")
    args = parser.parse_args()

    try:
        flow = read_spef(args.flow)
        signoff = read_spef(args.signoff)
    except (OSError, SpefError) as error:
        sys.exit(f"extraction: {error}")

    # MATCHING
    missing = sorted((set(flow) ^ set(signoff)) - set(args.unwired))
    if missing:
        sides = ["sign-off" if name in flow else "flow" for name in missing[:10]]
        listed = ", ".join(f"{name} (not in {side})" for name, side in zip(missing, sides))
        sys.exit(f"extraction: {len(missing)} nets on one side only: {listed}")
    common = sorted(set(flow) & set(signoff))

    # CLASSES
    if args.clock_nets:
        with open(args.clock_nets) as listing:
            clocks = {line.strip() for line in listing if line.strip()}
    else:
        clocks = clock_nets_of(signoff)
    rows = {name: [] for name in CLASSES}
    for name in common:
        kind = classify(name, flow[name], signoff[name], args.block, clocks, args.long_cap, args.ports)
        rows[kind].append((name, flow[name], signoff[name]))

    # TABLE
    print(f"flow    {args.flow}\nsignoff {args.signoff}\n{len(common)} nets, "
          f"{len(set(flow) - set(signoff))} only in flow, {len(set(signoff) - set(flow))} only in sign-off\n")
    print(f"{'class':<13} {'nets':>6} {'flow C fF':>11} {'s/o C fF':>11} {'dC':>7} {'flow gnd':>10} "
          f"{'s/o gnd':>10} {'med dC':>7} {'worst dC':>9} {'flow R kOhm':>12} {'s/o R kOhm':>11} {'med dR':>7}  worst net")
    for kind in CLASSES + ["all"]:
        chosen = rows[kind] if kind != "all" else [row for group in rows.values() for row in group]
        if not chosen:
            continue
        line = summary(chosen, args.min_cap)
        print(f"{kind:<13} {line['count']:>6} {line['flow C']:>11.1f} {line['signoff C']:>11.1f} "
              f"{relative(line['flow C'], line['signoff C']):>+7.1%} {line['flow ground']:>10.1f} "
              f"{line['signoff ground']:>10.1f} {line['median dC']:>+7.1%} {line['worst dC']:>+9.1%} "
              f"{line['flow R'] / 1e3:>12.1f} {line['signoff R'] / 1e3:>11.1f} {line['median dR']:>+7.1%}  "
              f"{line['worst net']}")

    # NETS
    for name in args.net:
        for side, nets in (("flow", flow), ("sign-off", signoff)):
            net = nets.get(name)
            if net is None:
                sys.exit(f"extraction: no net {name} in the {side} file")
            print(f"{name} {side}: C {net.total:.3f} fF (ground {net.ground:.3f}, coupling {net.coupling:.3f}), "
                  f"R {net.resistance:.1f} ohm")

    if args.csv:
        kinds = {row[0]: kind for kind, group in rows.items() for row in group}
        with open(args.csv, "w") as table:
            table.write("net,class,flow_ground_fF,flow_coupling_fF,flow_R_ohm,signoff_ground_fF,"
                        "signoff_coupling_fF,signoff_R_ohm\n")
            for name in common:
                one, other = flow[name], signoff[name]
                table.write(f"{name},{kinds[name]},{one.ground:.5f},{one.coupling:.5f},{one.resistance:.2f},"
                            f"{other.ground:.5f},{other.coupling:.5f},{other.resistance:.2f}\n")


if __name__ == "__main__":
    main()
