"""Structural Verilog netlists as the synthesis and the layout write them: instances with named pins."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            self.cells[clean(name)] = (master, pins)
            self.spans[clean(name)] = match.span()
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in ("Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN") or pin.startswith("rd_out"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise SystemExit(f"{path}: no instances read")

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]
