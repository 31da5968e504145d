#!/usr/bin/env python3
"""Write one run-time file of the kit's cell models for every threshold voltage that a netlist uses."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.models)
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        sys.exit(f"cell models: missing in {folder}: {' '.join(missing) or 'asap7sc7p5t_*.v'}")

    # The files repeat the same primitives: each is kept once, and every cell once for each flavour.
    primitives = {}
    cells = {}
    for path in sources:
        for match in BLOCK.finditer(path.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                cells.setdefault(name, text)
    if not cells or not primitives:
        sys.exit(f"cell models: no cells or primitives read from {folder}")

    output = ["`timescale 1ns/10ps\n"]
    output += primitives.values()
    for flavour in FLAVOURS:
        for text in cells.values():
            output.append("`celldefine\n" + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "`endcelldefine\n")
    pathlib.Path(arguments.output).write_text("".join(output))
    print(f"cell models: {len(cells)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, "
          f"in {arguments.output}")


if __name__ == "__main__":
    main()
