import argparse
import re
import sys
from pathlib import Path

try:
    import klayout.db as klayout
except ImportError:
    klayout = None

EDGE_TOLERANCE = 0.001  # um
OUTLINE_TOLERANCE = 1e-6  # um, rounding of the LEF's decimals only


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


def span(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


# Pin and obstruction shapes past the outline, as (owner, layer, box) in um
def lef_outside(path, design, width, height):
    text = path.read_text()
    body = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text, re.S | re.M).group(1)
    outside = []
    owner = layer = None
    for found in re.finditer(r"^\s*PIN (\S+)|^\s*(OBS)\b|\b(LAYER|RECT|POLYGON)\b([^;]*);", body, re.M):
        pin, obstruction, keyword, values = found.groups()
        if pin or obstruction:
            owner = f"pin {pin}" if pin else "obstruction"
        elif keyword == "LAYER":
            layer = values.split()[0]
        elif keyword:
            numbers = [float(value) for value in re.sub(r"MASK \d+", "", values).split()]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if box[0] < -OUTLINE_TOLERANCE or box[1] < -OUTLINE_TOLERANCE or \
               box[2] > width + OUTLINE_TOLERANCE or box[3] > height + OUTLINE_TOLERANCE:
                outside.append((owner, layer, box))
    return outside


# Shapes past the outline through the whole hierarchy, as {layer: boxes in um}
def gds_outside(path, design, width, height):
    layout = klayout.Layout()
    layout.read(str(path))
    if not layout.has_cell(design):
        raise ValueError(f"{path}: no cell {design}")
    cell = layout.cell(design)
    outline = klayout.DBox(0, 0, width, height).to_itype(layout.dbu)
    outside = {}
    for index in layout.layer_indexes():
        reach = cell.bbox_per_layer(index)
        if reach.empty() or reach.inside(outline):
            continue
        strips = []
        if reach.left < outline.left:
            strips.append(klayout.Box(reach.left, reach.bottom, outline.left, reach.top))
        if reach.right > outline.right:
            strips.append(klayout.Box(outline.right, reach.bottom, reach.right, reach.top))
        if reach.bottom < outline.bottom:
            strips.append(klayout.Box(reach.left, reach.bottom, reach.right, outline.bottom))
        if reach.top > outline.top:
            strips.append(klayout.Box(reach.left, outline.top, reach.right, reach.top))
        boxes = set()
        for strip in strips:
            shapes = cell.begin_shapes_rec_overlapping(index, strip)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not box.inside(outline):
                    boxes.add((box.left, box.bottom, box.right, box.top))
                shapes.next()
        if boxes:
            outside[str(layout.get_info(index))] = [tuple(value * layout.dbu for value in box) for box in sorted(boxes)]
    return outside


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

    # OUTLINE
    reaching = {}
    for owner, layer, box in lef_outside(folder / f"{design}.lef", design, width, height):
        reaching.setdefault((owner, box), []).append(layer)
    for (owner, box), layers in reaching.items():
        faults.append(f"LEF {owner} on {','.join(layers)} reaches past the outline {width} x {height} um: {span(box)}")
    if klayout is None:
        faults.append("no klayout Python module to read the GDS with")
    else:
        for layer, boxes in sorted(gds_outside(folder / f"{design}.gds", design, width, height).items()):
            reach = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                     max(box[3] for box in boxes))
            faults.append(f"GDS layer {layer} has {len(boxes)} shapes past the outline {width} x {height} um, "
                          f"together {span(reach)}")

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
          f"{arguments.owned_layers}, LEF and GDS shapes inside the outline, {cells} cells and {physical_cells} with "
          f"the physical ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
