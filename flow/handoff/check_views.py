import argparse
import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 0.001  # um


def layer_range(text):
    first, _, last = text.partition("-")
    low, high = int(first[1:]), int((last or first)[1:])
    return {f"M{index}" for index in range(low, high + 1)}


def read_lef(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, pin = match.groups()
        use = re.search(r"USE (\w+) ;", pin)
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", direction.group(1) if direction else "", shapes)
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()
    return width, height, pins, blocked


def read_liberty_pins(path, design):
    text = path.read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text, re.M):
        raise ValueError(f"{path}: no cell {design}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))


def read_verilog_ports(path, design):
    text = path.read_text()
    if not re.search(rf"^module {re.escape(design)} ?\(", text, re.M):
        raise ValueError(f"{path}: no module {design}")
    header = text[:text.index("endmodule")]
    ports = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", header,
                                                re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    instances = len(re.findall(r"^ \S+ \S+\s+\(", header, re.M))
    return ports, instances


def read_sdc(path, inputs, outputs):
    text = path.read_text().replace("\\\n", " ")
    clocked = set(re.findall(r"create_clock .*\[get_ports \{([^}]+)\}\]", text))
    constant = set(re.findall(r"set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text))
    delays = {}
    for line in text.splitlines():
        found = re.match(r"set_(input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", line)
        if found:
            sides = [side for side in ("min", "max") if f"-{side}" in line.split()] or ["min", "max"]
            for side in sides:
                delays.setdefault((found.group(1), found.group(2)), set()).add(side)
    missing = []
    for direction, names in (("input", inputs - clocked - constant), ("output", outputs)):
        for name in sorted(names):
            if delays.get((direction, name)) != {"min", "max"}:
                missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pin-layers", required=True, help="e.g. M3,M5")
    parser.add_argument("--supply-layers", required=True, help="e.g. M6")
    parser.add_argument("--owned-layers", required=True, help="e.g. M1-M6")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--modes", default="func,shift")
    arguments = parser.parse_args()
    design = arguments.design
    folder = arguments.dir
    pin_layers = set(arguments.pin_layers.split(","))
    supply_layers = set(arguments.supply_layers.split(","))
    faults = []

    # ABSTRACT
    width, height, pins, blocked = read_lef(folder / f"{design}.lef", design)
    signals = {name for name, (use, _, _) in pins.items() if use in ("SIGNAL", "CLOCK")}
    inputs = {name for name in signals if pins[name][1] == "INPUT"}
    for name in sorted(signals):
        shapes = pins[name][2]
        layers = {shape[0] for shape in shapes}
        if not shapes or not layers <= pin_layers:
            faults.append(f"LEF pin {name} on {sorted(layers)}, not on {sorted(pin_layers)}")
        on_edge = any(x0 <= EDGE_TOLERANCE or y0 <= EDGE_TOLERANCE or x1 >= width - EDGE_TOLERANCE
                      or y1 >= height - EDGE_TOLERANCE for _, x0, y0, x1, y1 in shapes)
        if not on_edge:
            faults.append(f"LEF pin {name} off the outline")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][0] != use:
            faults.append(f"LEF has no {use} pin {supply}")
        elif not pins[supply][2] or {shape[0] for shape in pins[supply][2]} - supply_layers:
            faults.append(f"LEF supply pin {supply} not on {sorted(supply_layers)} alone")
    for layer in sorted(layer_range(arguments.owned_layers) - blocked):
        faults.append(f"LEF has no obstruction on {layer}")

    # NETLISTS
    ports, cells = read_verilog_ports(folder / f"{design}.v", design)
    physical_ports, physical_cells = read_verilog_ports(folder / f"{design}_physical.v", design)
    if ports != signals:
        faults.append(f"netlist and LEF differ in {len(ports ^ signals)} ports, e.g. {sorted(ports ^ signals)[:3]}")
    if physical_ports != signals | {"VDD", "VSS"}:
        faults.append("physical netlist ports are not the LEF's signal and supply pins")
    if physical_cells <= cells:
        faults.append(f"physical netlist has {physical_cells} cells, the netlist {cells}")

    # TIMING VIEWS
    for corner in arguments.corners.split(","):
        liberty = read_liberty_pins(folder / f"{design}_{corner}.lib", design)
        if liberty != signals:
            faults.append(f"{corner} Liberty and LEF differ in {len(liberty ^ signals)} pins, "
                          f"e.g. {sorted(liberty ^ signals)[:3]}")

    # CONSTRAINTS
    for mode in arguments.modes.split(","):
        missing = read_sdc(folder / f"{design}_{mode}.sdc", inputs, signals - inputs)
        if missing:
            faults.append(f"{mode} SDC has no min and max budget on {len(missing)} ports, e.g. {missing[:3]}")

    # PARASITICS
    with open(folder / f"{design}.spef") as spef:
        head = spef.read(4096)
    if not re.search(rf'^\*DESIGN "{re.escape(design)}"', head, re.M):
        faults.append(f"SPEF is not of {design}")

    for fault in faults:
        print(f"handoff: FAIL {design}: {fault}")
    if faults:
        return 1
    print(f"handoff: {design} views agree: {len(signals)} pins on {','.join(sorted(pin_layers))} at the outline "
          f"{width} x {height} um, supply on {','.join(sorted(supply_layers))}, obstructions on "
          f"{arguments.owned_layers}, {cells} cells and {physical_cells} with the physical ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
