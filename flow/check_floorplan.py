#!/usr/bin/env python3
"""Hold a placed DEF of the bank or the top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
CHAIN_MAX_FLOPS = 400
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
BANK_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = ("M8", "M9")
EDGE_TOLERANCE = 0.05  # um; the south banks stand up to one M4 pitch above the die's edge, to align their pins
BANK_MASTER = "vwb_bank"
SOUTH_ORIENT = "N"
NORTH_ORIENT = "FS"
TOP_EDGES = [
    ("W", ("st_*", "rp_*")),
    ("S", ("pr0_*", "pr1_*", "sc_*", "ec_*", "clk", "rst_n")),
    ("E", ("dr_*",)),
    ("N", ("ring_*", "scan_*", "test_mode")),
]
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failure(Exception):
    pass


# SETTINGS
def read_settings(paths, overrides, prefix):
    """Tcl 'set NAME value', make 'NAME = value' and NAME=value words in a make line; PREFIX_NAME counts as NAME."""
    settings = {}
    tcl = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    make = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*(?:#.*)?$")
    word = re.compile(r"(?:^|\s)([A-Z][A-Z0-9_]*)=('[^']*'|[^\s'$]+)")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = tcl.match(line) or make.match(line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").strip()
                for name, value in word.findall(line):
                    settings.setdefault(name, value.strip("'"))
    if prefix:
        for name in list(settings):
            if name.startswith(prefix):
                settings[name[len(prefix):]] = settings[name]
    for item in overrides:
        name, _, value = item.partition("=")
        settings[name] = value
    return settings


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return macros


# DEF
def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))
    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
        places = re.findall(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        design["pins"][words[1]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": net.group(1) if net else words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
        }
    design["nets"] = {}
    design["wire_layers"] = defaultdict(set)
    for statement in statements(section(text, "NETS")):
        head, _, routing = statement.partition("+")
        name = head.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routing):
            design["wire_layers"][layer].add(name)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", section(text, "SPECIALNETS")))
    design["placement_blockages"] = len(re.findall(r"-\s*PLACEMENT", section(text, "BLOCKAGES")))
    return design


def box_of(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name) for pattern in patterns)


def pin_base(name):
    return name.split("[")[0]


def edge_of(place, die, tolerance=1.0):
    """The edge that a pin's centre lies on, within tolerance um; the DEF places it half a pin inside."""
    x, y = place
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < tolerance else "inside"


def layer_above(layer, top):
    return layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)


# CONNECTIVITY
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terminals in design["nets"].items():
            for owner, pin in terminals:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                direction = self.direction(owner, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def direction(self, instance, pin):
        component = self.design["components"].get(instance)
        macro = self.macros.get(component["master"]) if component else None
        if macro is None:
            raise Failure(f"no LEF for instance {instance} ({component['master'] if component else '?'})")
        return macro["pins"].get(pin, "INPUT")

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_repeater(self, instance):
        return re.match(r"(CK)?(BUF|INV|HB)\w*_ASAP7", self.master(instance)) is not None

    def through_repeaters(self, net):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner != "PIN" and self.is_repeater(owner):
                    output = self.output_net(owner)
                    if output:
                        pending.append(output)
                else:
                    found.append((owner, pin))
        return found

    def output_net(self, instance):
        macro = self.macros[self.master(instance)]
        for pin, direction in macro["pins"].items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            owner, pin = self.driver[net]
            if owner == "PIN":
                return pin
            master = self.master(owner)
            if master.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            elif self.is_repeater(owner):
                net = self.net_of.get((owner, "A"))
            else:
                return None
        return None


def is_scan_flop(master):
    return master.startswith("SDF")


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_placed(report, design):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.result("placed", not unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced {unplaced[:5]}")


def check_layers(report, design, settings, top_layer):
    setting = settings.get("MAX_ROUTING_LAYER")
    report.result("routing_layers:setting", setting == top_layer, f"MAX_ROUTING_LAYER is {setting}, the target {top_layer}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and any(layer_above(layer, top_layer) for layer in pin["layers"])]
    report.result("routing_layers:pins", not high_pins, f"{len(high_pins)} signal pins above {top_layer} {high_pins[:5]}")
    high_wires = sorted(layer for layer in design["wire_layers"] if layer_above(layer, top_layer))
    report.result("routing_layers:wires", not high_wires, f"signal wiring on {high_wires or 'no layer'} above {top_layer}")


def trace_chain(netlist, start_port):
    """Registers of the chain from a scan input port, through buffers, to the port or bank pin that ends it."""
    flops = []
    net = netlist.net_of.get(("PIN", start_port))
    for _ in range(100000):
        if net is None:
            return flops, None
        loads = netlist.through_repeaters(net)
        scan_loads = [(owner, pin) for owner, pin in loads
                      if (owner != "PIN" and pin == "SI" and is_scan_flop(netlist.master(owner)))
                      or (owner == "PIN" and pin.startswith("scan_out"))
                      or (owner != "PIN" and pin.startswith("scan_in") and not is_scan_flop(netlist.master(owner)))]
        if len(scan_loads) != 1:
            return flops, ("fork", scan_loads[:3]) if scan_loads else ("break after", flops[-1] if flops else start_port)
        owner, pin = scan_loads[0]
        if owner == "PIN" or not is_scan_flop(netlist.master(owner)):
            return flops, (owner, pin)
        if owner in flops:
            return flops, ("loop", owner)
        flops.append(owner)
        net = netlist.net_of.get((owner, "QN"))
    return flops, ("too long", None)


def check_chains(report, design, netlist, first_own, own_chains, bank_instances):
    ports = sorted((name for name in design["pins"] if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    chained = set()
    passed_through = 0
    for port in ports:
        index = int(port[8:-1])
        flops, end = trace_chain(netlist, port)
        chained.update(flops)
        expected_end = ("PIN", f"scan_out[{index}]")
        if index < first_own:
            bank = bank_instances.get(index)
            ok = not flops and end is not None and end[0] == bank[0] and end[1] == f"scan_in[{bank[1]}]"
            back = netlist.through_repeaters(netlist.net_of.get((bank[0], f"scan_out[{bank[1]}]"), ""))
            ok = ok and ("PIN", f"scan_out[{index}]") in back
            if not ok:
                report.result(f"scan:chain/{index}", False,
                              f"bank chain should pass from the port to {bank[0]} scan_in[{bank[1]}] and back; "
                              f"{len(flops)} top registers on it, it ends at {end}")
            else:
                passed_through += 1
            continue
        domains = {netlist.clock_root(flop) for flop in flops}
        ok = end == expected_end and 0 < len(flops) <= CHAIN_MAX_FLOPS and len(domains) == 1 and None not in domains
        report.result(f"scan:chain/{index}", ok,
                      f"{len(flops)} registers (at most {CHAIN_MAX_FLOPS}), clocks {sorted(str(domain) for domain in domains)}, "
                      f"ends at {end}")
    if first_own:
        report.result("scan:bank_chains", passed_through == first_own,
                      f"{passed_through} of {first_own} bank chains pass straight from the ports to the banks and back")
    expected = first_own + own_chains
    report.result("scan:chain_count", len(ports) == expected, f"{len(ports)} scan_in ports, {expected} expected")
    loose = [name for name, component in design["components"].items()
             if is_scan_flop(component["master"]) and name not in chained]
    report.result("scan:all_stitched", not loose, f"{len(loose)} scan registers in no chain {loose[:5]}")


def check_bank(report, design, macros, settings):
    check_placed(report, design)
    die = design["die"]

    port_edge = settings.get("PORT_EDGE", "N")
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for place in pin["places"] or [None]:
            sides[edge_of(place, die) if place else "unplaced"].append(name)
    wrong = {side: names for side, names in sides.items() if side != port_edge}
    report.result("pins:port_edge", not wrong and sides.get(port_edge),
                  f"{len(sides.get(port_edge, []))} ports on edge {port_edge}; elsewhere: "
                  + ", ".join(f"{side} {names[:3]}" for side, names in wrong.items()))

    srams = [(name, component) for name, component in design["components"].items()
             if macros.get(component["master"], {}).get("class") == "BLOCK"]
    report.result("macros:sram_count", len(srams) == 1, f"{len(srams)} SRAM macros")
    if len(srams) != 1:
        return
    sram_name, sram = srams[0]
    orient = settings.get("SRAM_ORIENT")
    if orient is None:
        report.result("macros:sram_orient", False, "the flow's settings give no SRAM orientation (SRAM_ORIENT)")
    else:
        report.result("macros:sram_orient", sram["orient"] == DEF_ORIENTS.get(orient, orient),
                      f"{sram_name} is {sram['orient']}, the flow sets {orient}")
    box = box_of(sram, macros[sram["master"]])
    report.result("macros:sram_inside", box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                  f"{sram_name} at {box}")

    halo = settings.get("SRAM_HALO")
    if halo is None:
        report.result("keepout:sram", False, "the flow's settings give no SRAM keep-out (SRAM_HALO)")
    else:
        halo = float(halo)
        intruders = []
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None or macro["class"] == "BLOCK" or component["x"] is None:
                continue
            cell = box_of(component, macro)
            if cell[0] < box[2] + halo - 1e-6 and cell[2] > box[0] - halo + 1e-6 and \
               cell[1] < box[3] + halo - 1e-6 and cell[3] > box[1] - halo + 1e-6:
                intruders.append(name)
        report.result("keepout:sram", halo > 0 and not intruders,
                      f"{len(intruders)} cells within {halo} um of {sram_name} {intruders[:5]}")

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise Failure(f"no LEF for {component['master']}")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        used += macro["size"][0] * macro["size"][1]
    utilization = 100.0 * used / core_area
    report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of the core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
                  f"(target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    setting = settings.get("CORE_UTILIZATION")
    if setting is not None:
        report.result("utilization:setting", abs(float(setting) - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"CORE_UTILIZATION is {setting}")

    die = design["die"]
    frozen = (float(settings.get("DIE_WIDTH", 0)), float(settings.get("DIE_HEIGHT", 0)))
    report.result("die:outline", abs(die[2] - die[0] - frozen[0]) < 1e-3 and abs(die[3] - die[1] - frozen[1]) < 1e-3,
                  f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um (frozen outline {frozen[0]:.3f} x {frozen[1]:.3f})")

    netlist = Netlist(design, macros)
    chains = int(settings.get("SCAN_CHAINS", 0))
    report.result("scan:setting", 0 < chains, f"SCAN_CHAINS is {chains}")
    check_chains(report, design, netlist, 0, chains, {})
    check_layers(report, design, settings, BANK_TOP_LAYER)


def check_top(report, design, macros, settings, bank_def_path, bumps_path):
    check_placed(report, design)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.result("die:aspect", width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1 (about {ASPECT}:1, long edges north and south)")

    banks = {name: component for name, component in design["components"].items() if component["master"] == BANK_MASTER}
    report.result("macros:bank_count", len(banks) == 8, f"{len(banks)} bank copies")
    rows = {"south": [], "north": []}
    for name, component in sorted(banks.items()):
        index = int(re.search(r"(\d+)$", name).group(1))
        row = "south" if index < 4 else "north"
        box = box_of(component, macros[BANK_MASTER])
        rows[row].append((index, box, name))
        orient = SOUTH_ORIENT if row == "south" else NORTH_ORIENT
        at_edge = abs(box[1] - die[1]) < EDGE_TOLERANCE if row == "south" else abs(box[3] - die[3]) < EDGE_TOLERANCE
        report.result(f"macros:{name}", component["orient"] == orient and at_edge,
                      f"{component['orient']} (target {orient}), {row} row, box {tuple(round(value, 3) for value in box)}")
    for row, members in rows.items():
        members.sort()
        order = [index for index, _, _ in sorted(members, key=lambda member: member[1][0])]
        report.result(f"macros:{row}_order", order == sorted(order), f"west to east {order}")
        gaps = [(right[1][0] - left[1][2], left[2], right[2]) for left, right in zip(members, members[1:])]
        if len(gaps) != 3:
            report.result(f"channels:{row}", False, f"{len(gaps) + 1} banks in the {row} row")
            continue
        column = gaps[1]
        channels = [gaps[0], gaps[2]]
        ok = all(0 <= gap <= CHANNEL_MAX for gap, _, _ in channels) and column[0] > CHANNEL_MAX
        report.result(f"channels:{row}", ok,
                      ", ".join(f"{a}-{b} {gap:.3f} um" for gap, a, b in channels)
                      + f" (at most {CHANNEL_MAX}); column {column[1]}-{column[2]} {column[0]:.3f} um")
    if len(rows["south"]) == 4 and len(rows["north"]) == 4:
        spine = min(box[1] for _, box, _ in rows["north"]) - max(box[3] for _, box, _ in rows["south"])
        column = (rows["south"][1][1][2], rows["south"][2][1][0])
        print(f"INFO spine {width:.3f} x {spine:.3f} um, column {column[1] - column[0]:.3f} um wide (x {column[0]:.3f} to {column[1]:.3f})")
    else:
        column = None

    wrong = []
    placed = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        targets = [edge for edge, patterns in TOP_EDGES if matches(name, patterns)]
        sides = {edge_of(place, die) for place in pin["places"]} or {"unplaced"}
        placed += 1
        if len(targets) != 1 or sides != {targets[0]}:
            wrong.append(f"{name} on {sorted(sides)} (target {targets})")
        elif targets[0] in ("N", "S") and column and not all(column[0] <= x <= column[1] for x, _ in pin["places"]):
            wrong.append(f"{name} off the column")
    report.result("pins:interfaces", not wrong and placed > 0,
                  f"{placed} signal ports, {len(wrong)} off their edge {wrong[:4]}")

    check_layers(report, design, settings, TOP_TOP_LAYER)
    supply = sorted(layer for layer in TOP_SUPPLY_LAYERS if layer in design["special_layers"])
    report.result("routing_layers:mesh", supply == list(TOP_SUPPLY_LAYERS), f"supply mesh on {supply}")

    check_bumps(report, design, macros, banks, bank_def_path, bumps_path)

    netlist = Netlist(design, macros)
    own = int(settings.get("TOP_CHAINS", 0))
    scan_ports = len([name for name in design["pins"] if name.startswith("scan_in[")])
    first_own = scan_ports - own
    bank_chains = first_own // 8 if first_own > 0 else 0
    bank_instances = {}
    for index in range(first_own):
        bank_instances[index] = (f"u_bank{index // bank_chains}", index % bank_chains)
    report.result("scan:setting", own > 0 and first_own == 8 * bank_chains and bank_chains > 0,
                  f"TOP_CHAINS is {own}, so {bank_chains} chains a bank")
    check_chains(report, design, netlist, first_own, own, bank_instances)


def check_bumps(report, design, macros, banks, bank_def_path, bumps_path):
    if not bank_def_path or not bumps_path:
        report.result("bumps:srams", False, "needs --bank-def and --bumps")
        return
    bank = read_def(bank_def_path)
    srams = [component for component in bank["components"].values() if component["master"].startswith("fakeram")]
    if len(srams) != 1 or srams[0]["master"] not in macros:
        report.result("bumps:srams", False, f"{bank_def_path}: {len(srams)} placed SRAMs, or no LEF for it")
        return
    sram_box = box_of(srams[0], macros[srams[0]["master"]])
    bank_height = bank["die"][3] - bank["die"][1]
    with open(bumps_path) as handle:
        bumps = [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(handle)]
    missing = []
    for name, component in sorted(banks.items()):
        x, y = component["x"], component["y"]
        if component["orient"] == "FS":
            box = (x + sram_box[0], y + bank_height - sram_box[3], x + sram_box[2], y + bank_height - sram_box[1])
        else:
            box = (x + sram_box[0], y + sram_box[1], x + sram_box[2], y + sram_box[3])
        over = {net for net, bump_x, bump_y in bumps if box[0] <= bump_x <= box[2] and box[1] <= bump_y <= box[3]}
        if not {"VDD", "VSS"} <= over:
            missing.append(f"{name} SRAM {tuple(round(value, 2) for value in box)} under {sorted(over)}")
    report.result("bumps:srams", bumps and not missing,
                  f"{len(bumps)} bumps; every SRAM under a VDD and a VSS bump" if not missing else "; ".join(missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings (Tcl set or make)")
    parser.add_argument("--prefix", default="", help="prefix of the level's names in the settings, such as BANK_")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE over the settings")
    parser.add_argument("--bank-def", help="top: the placed bank, for its SRAM's place")
    parser.add_argument("--bumps", help="top: the bump sites (net,x,y)")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings, arguments.set, arguments.prefix)
        macros = read_lefs(arguments.lef)
        design = read_def(arguments.def_path)
        if arguments.level == "bank":
            check_bank(report, design, macros, settings)
        else:
            check_top(report, design, macros, settings, arguments.bank_def, arguments.bumps)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL check could not run: {error}")
        return 2
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} failing checks in {arguments.def_path}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
