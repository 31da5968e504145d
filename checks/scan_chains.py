#!/usr/bin/env python3
"""Trace every scan chain of a netlist, write the shift patterns, and compare a shift simulation with them."""

import argparse
import json
import re
import sys

from netlist import Drivers, NetlistError, read_cell_outputs, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_")
CHAIN_MAX = 400

# Walking one, walking zero, then 0x5a and 0xa5; each chain takes it rotated by its own amount, so that
# crossed or shorted chains differ.
BASE_PATTERN = "0000000100000000" "1111111011111111" + format(0x5a, "08b") + format(0xa5, "08b")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.traced = {}

    def drivers_of(self, name):
        if name not in self.drivers:
            self.drivers[name] = Drivers(self.modules[name], self.cell_outputs, self.modules)
        return self.drivers[name]

    def back(self, module_name, bit):
        """From a net bit back to an input port: (port bit, flops from the port on, inversions mod 2)."""
        key = (module_name, bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.drivers_of(module_name)
        flops = []
        inverted = 0
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"{module_name}: loop at net {bit}")
            seen.add(bit)
            driver = drivers.of(bit)
            if driver is None:
                raise ChainError(f"{module_name}: net {bit} has no driver")
            kind = driver[0]
            if kind == "port":
                break
            if kind == "constant":
                raise ChainError(f"{module_name}: chain tied to {bit}")
            if kind == "assign":
                bit = driver[1]
                continue
            if kind == "instance":
                _, cell, name, port_bit = driver
                inner_port, inner_flops, inner_inverted = self.back(cell, port_bit)
                flops = [f"{name}/{flop}" for flop in inner_flops] + flops
                inverted ^= inner_inverted
                bit = self.instance_pin_bit(module_name, name, inner_port)
                continue
            _, cell, name, pin, pins = driver
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.insert(0, name)
                inverted ^= 1
                bit = self.single(pins, "SI", name)
            elif BUFFER.match(cell):
                bit = self.single(pins, "A", name)
            elif INVERTER.match(cell):
                inverted ^= 1
                bit = self.single(pins, "A", name)
            else:
                raise ChainError(f"{module_name}: chain passes {cell} {name} pin {pin}")
        result = (bit, flops, inverted)
        self.traced[key] = result
        return result

    @staticmethod
    def single(pins, pin, name):
        if len(pins.get(pin, [])) != 1:
            raise ChainError(f"{name}: pin {pin} is not connected")
        return pins[pin][0]

    def instance_pin_bit(self, module_name, instance, port_bit):
        for cell, name, pins in self.modules[module_name].instances:
            if name == instance:
                port, _, index = port_bit.partition("[")
                indices = self.modules[cell].ranges.get(port, [None])
                position = indices.index(int(index.rstrip("]"))) if index else 0
                if len(pins.get(port, [])) != len(indices):
                    raise ChainError(f"{instance}: port {port} is not fully connected")
                return pins[port][position]
        raise ChainError(f"{module_name}: no instance {instance}")

    def scan_flops(self, module_name, prefix=""):
        names = []
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                names += self.scan_flops(cell, f"{prefix}{name}/")
            elif SCAN_FLOP.match(cell):
                names.append(prefix + name)
        return names


def package_chains(path, level):
    text = open(path).read()
    sizes = {}
    for name in ("BANKS", "BANK_CHAINS", "TOP_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ChainError(f"{path}: no {name}")
        sizes[name] = int(match.group(1))
    if level == "bank":
        return sizes["BANK_CHAINS"]
    return sizes["BANKS"] * sizes["BANK_CHAINS"] + sizes["TOP_CHAINS"]


def trace(arguments):
    modules = {}
    for path in arguments.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise ChainError(f"module {name} is defined twice")
            modules[name] = module
    if arguments.top not in modules:
        raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    tracer = Tracer(modules, read_cell_outputs(arguments.models))
    top = modules[arguments.top]
    outputs = top.bits("scan_out")
    expected = package_chains(arguments.package, arguments.level)
    if len(outputs) != expected:
        raise ChainError(f"{arguments.top} has {len(outputs)} scan outputs, the package gives {expected}")

    chains = []
    for bit in outputs:
        index = int(bit[len("scan_out["):-1])
        start, flops, inverted = tracer.back(arguments.top, bit)
        if start != f"scan_in[{index}]":
            raise ChainError(f"chain {index} starts at {start}, not at scan_in[{index}]")
        chains.append({"chain": index, "length": len(flops), "inverted": inverted, "flops": flops})
    chains.sort(key=lambda chain: chain["chain"])

    all_flops = tracer.scan_flops(arguments.top)
    chained = [flop for chain in chains for flop in chain["flops"]]
    twice = len(chained) - len(set(chained))
    left_out = sorted(set(all_flops) - set(chained))
    lengths = [chain["length"] for chain in chains]
    print(f"scan: {arguments.top}, {len(chains)} chains, {len(chained)} of {len(all_flops)} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}")
    for chain in chains:
        print(f"scan: chain {chain['chain']:3d} length {chain['length']:3d} "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}")
    failures = []
    if twice:
        failures.append(f"{twice} flops sit on two chains")
    if left_out:
        failures.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    for chain in chains:
        if chain["length"] == 0 or chain["length"] > CHAIN_MAX:
            failures.append(f"chain {chain['chain']} has {chain['length']} flops (1 to {CHAIN_MAX} allowed)")
        partitions = {flop.split("/")[0] if "/" in flop else arguments.top for flop in chain["flops"]}
        if len(partitions) > 1:
            failures.append(f"chain {chain['chain']} runs through {len(partitions)} partitions: "
                            f"{' '.join(sorted(partitions))}")
    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "scan_flops": len(all_flops), "failures": failures, "chains": chains},
                  handle, indent=1)
    return failures


def pattern_of(chain):
    shift = (chain * 5) % len(BASE_PATTERN)
    return BASE_PATTERN[shift:] + BASE_PATTERN[:shift]


def patterns(arguments):
    chains = json.load(open(arguments.json))["chains"]
    cycles = max(chain["length"] for chain in chains) + len(BASE_PATTERN) + 8
    width = max(chain["chain"] for chain in chains) + 1
    with open(arguments.patterns, "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain in chains:
                pattern = pattern_of(chain["chain"])
                if cycle < len(pattern):
                    bits[width - 1 - chain["chain"]] = pattern[cycle]
            handle.write("".join(bits) + "\n")
    print(f"scan: {cycles} shift cycles for {width} scan inputs in {arguments.patterns}")
    return []


def compare(arguments):
    """The bit shifted in at cycle t must show at the chain's output in cycle t + length, inverted if the chain is."""
    traced = json.load(open(arguments.json))
    chains = traced["chains"]
    width = max(chain["chain"] for chain in chains) + 1
    seen = []
    with open(arguments.result) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not re.fullmatch(rf"[01xXzZ]{{{width}}}", line):
                raise ChainError(f"{arguments.result}:{number}: not a line of {width} scan outputs: {line[:40]!r}")
            seen.append(line[::-1])
    needed = max(chain["length"] for chain in chains) + len(BASE_PATTERN)
    if len(seen) < needed:
        raise ChainError(f"{arguments.result}: {len(seen)} cycles simulated, {needed} needed")

    failures = list(traced["failures"])
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        pattern = pattern_of(index)
        expected = "".join(str(int(bit) ^ chain["inverted"]) for bit in pattern)
        shown = "".join(cycle[index] for cycle in seen)
        if shown[length:length + len(expected)] == expected:
            continue
        lags = [lag for lag in range(len(shown) - len(expected) + 1) if shown[lag:lag + len(expected)] == expected]
        inverse = expected.translate(str.maketrans("01", "10"))
        inverted_lags = [lag for lag in range(len(shown) - len(inverse) + 1)
                         if shown[lag:lag + len(inverse)] == inverse]
        if lags:
            found = f"pattern arrives after {lags[0]} cycles"
        elif inverted_lags:
            found = f"inverted pattern arrives after {inverted_lags[0]} cycles"
        else:
            found = f"pattern never arrives, output from cycle {length}: {shown[length:length + len(expected)]}"
        failures.append(f"chain {index}: traced length {length}, {found}")
    shifted = len(failures) - len(traced["failures"])
    print(f"scan: {len(chains) - shifted} of {len(chains)} chains shift the pattern in exactly their length")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("trace", "patterns", "compare"))
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--package", help="rtl/vwb_pkg.sv, for the number of chains")
    parser.add_argument("--level", choices=("bank", "top"))
    parser.add_argument("--json", required=True)
    parser.add_argument("--patterns")
    parser.add_argument("--result")
    arguments = parser.parse_args()
    try:
        failures = {"trace": trace, "patterns": patterns, "compare": compare}[arguments.step](arguments)
    except (ChainError, NetlistError, OSError, ValueError, KeyError) as error:
        sys.exit(f"scan: FAIL {arguments.step}: {error}")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
