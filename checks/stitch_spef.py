#!/usr/bin/env python3
"""Every net between the top and a bank copy as one SPEF net, the top's wire and the bank's joined at the bank pin."""

import argparse
import os
import re
import sys

UNITS = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12}, "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
NAMING = ("DIVIDER", "DELIMITER", "BUS_DELIMITER")


class StitchError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_node(name, delimiter):
    """(instance, pin) or (net, number) of a node, (None, name) for a port."""
    match = re.match(rf"(.*[^\\]){re.escape(delimiter)}([^{re.escape(delimiter)}]+)$", name)
    return (match.group(1), match.group(2)) if match else (None, name)


# SPEF
class Spef:
    """Header, name map and the D_NETs that wanted(spef, net) keeps, every mapped name written out."""

    def __init__(self, path, wanted):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = {}
        self.read(wanted)

    def fail(self, number, line):
        raise StitchError(f"{self.path}:{number}: unparsed line {line.strip()!r}")

    def value(self, word, number, line):
        try:
            return float(word)
        except ValueError:
            self.fail(number, line)

    def name(self, token, number):
        match = re.match(r"\*(\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in self.names:
            raise StitchError(f"{self.path}:{number}: no name map entry *{match.group(1)}")
        return self.names[match.group(1)] + match.group(2)

    def read(self, wanted):
        section, net = "header", None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if section == "header" and keyword in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    for key in NAMING + tuple(UNITS):
                        if key not in self.header:
                            raise StitchError(f"{self.path}: no *{key} in the header")
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    if net is not None or len(words) != 3:
                        self.fail(number, line)
                    net = {"name": self.name(words[1], number), "total": self.value(words[2], number, line),
                           "line": number, "conn": [], "cap": [], "res": []}
                    section = None
                elif net is not None:
                    section = self.net_line(net, section, words, number, line)
                    if section == "end":
                        if wanted(self, net):
                            self.nets[net["name"]] = net
                        net = None
                elif section == "header" and keyword.startswith("*") and len(words) >= 2:
                    self.header[keyword[1:]] = words[1:]
                elif section == "names" and len(words) == 2 and re.match(r"\*\d+$", keyword):
                    self.names[keyword[1:]] = words[1]
                elif section != "ports" or len(words) < 2:
                    self.fail(number, line)
        if net is not None:
            raise StitchError(f"{self.path}: D_NET {net['name']} has no *END")

    def net_line(self, net, section, words, number, line):
        keyword = words[0]
        if keyword in ("*CONN", "*CAP", "*RES", "*END"):
            return keyword[1:].lower()
        if section == "conn" and keyword in ("*P", "*I") and len(words) >= 3:
            net["conn"].append((keyword[1:], self.name(words[1], number), words[2:]))
        elif section == "cap" and len(words) in (3, 4):
            nodes = [self.name(word, number) for word in words[1:-1]] + [None]
            net["cap"].append((nodes[0], nodes[1], self.value(words[-1], number, line)))
        elif section == "res" and len(words) == 4:
            net["res"].append((self.name(words[1], number), self.name(words[2], number),
                               self.value(words[3], number, line)))
        else:
            self.fail(number, line)
        return section

    def unit(self, key):
        value, name = self.header[key][:2]
        if name.upper() not in UNITS[key]:
            raise StitchError(f"{self.path}: unknown *{key} {value} {name}")
        return float(value) * UNITS[key][name.upper()]


# NETLISTS
def verilog_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def bank_ports(path, cell):
    """Direction of every bit of the bank's ports, by the bit's name."""
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(cell)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise StitchError(f"{path}: no module {cell}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module.group(1), re.M):
        if high:
            step = -1 if int(high) >= int(low) else 1
            ports[name] = [(f"{name}[{bit}]", direction) for bit in range(int(high), int(low) + step, step)]
        else:
            ports[name] = [(name, direction)]
    if not ports:
        raise StitchError(f"{path}: module {cell} declares no ports")
    return ports


def copy_connections(path, cell, ports):
    """The top's net on every bit of every bank copy's pins, None where a pin is open or tied."""
    text = open(path).read()
    copies = {}
    for instance, body in re.findall(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        pins = {}
        for port, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            if port not in ports:
                raise StitchError(f"{path}: {instance} has a pin {port} that the bank's netlist does not declare")
            bits = [bit for bit, _ in ports[port]]
            if expression.startswith("{"):
                nets = [verilog_name(item) for item in expression[1:-1].split(",")]
            else:
                nets = [verilog_name(expression)]
            if len(nets) != len(bits):
                raise StitchError(f"{path}: {instance} joins {len(nets)} nets to the {len(bits)} bits of {port}")
            for bit, net in zip(bits, nets):
                pins[bit] = None if not net or re.match(r"\d*'[bhd]", net) else net
        copies[verilog_name(instance)] = pins
    return copies


def nodes_of(net):
    for a, b, _ in net["cap"]:
        yield a
        if b:
            yield b
    for a, b, _ in net["res"]:
        yield a
        yield b


# STITCH
# The joined net keeps the top's name, since OpenSTA times a driver inside a bank with the parasitics of the
# highest net it reaches. The bank pin becomes one subnode, the bank's subnodes are numbered on after it, and
# the bank's pins and the other nets of its coupling capacitors take the copy's path.
def join_part(net, part, copy, pin, first, delimiter, divider, scales):
    numbers = {-1}

    def place(node):
        prefix, suffix = split_node(node, delimiter)
        if prefix is None:
            return f"{net['name']}{delimiter}{first}" if suffix == pin else f"{copy}{delimiter}{suffix}"
        if prefix == part["name"] and suffix.isdigit():
            numbers.add(int(suffix))
            return f"{net['name']}{delimiter}{first + 1 + int(suffix)}"
        return f"{copy}{divider}{node}"

    cap_scale, res_scale = scales
    conn = [(kind, place(node), rest) for kind, node, rest in part["conn"] if kind == "I"]
    caps = [(place(a), place(b) if b else None, value * cap_scale) for a, b, value in part["cap"]]
    resistors = [(place(a), place(b), value * res_scale) for a, b, value in part["res"]]
    return conn, caps, resistors, part["total"] * cap_scale, first + max(numbers) + 2


def stitch(top, bank, copies, connections, bank_pins):
    delimiter, divider = top.header["DELIMITER"][0], top.header["DIVIDER"][0]
    scales = (bank.unit("C_UNIT") / top.unit("C_UNIT"), bank.unit("R_UNIT") / top.unit("R_UNIT"))
    port_nets = {}
    for part in bank.nets.values():
        ports = [node for kind, node, _ in part["conn"] if kind == "P"]
        if len(ports) > 1:
            raise StitchError(f"{bank.path}:{part['line']}: net {part['name']} joins the ports {' '.join(ports)}")
        port_nets[ports[0]] = part

    joined = set()
    stitched = []
    for net in top.nets.values():
        first = 1
        for node in nodes_of(net):
            prefix, suffix = split_node(node, delimiter)
            if prefix == net["name"] and suffix.isdigit():
                first = max(first, int(suffix) + 1)
        pins = [(node, *split_node(node, delimiter)) for kind, node, _ in net["conn"] if kind == "I"]
        pins = [(node, copy, pin) for node, copy, pin in pins if copy in copies]
        conn = [entry for entry in net["conn"] if entry[1] not in {node for node, _, _ in pins}]
        caps, resistors, total = list(net["cap"]), list(net["res"]), net["total"]
        joints = {}
        for node, copy, pin in pins:
            where = f"{top.path}:{net['line']}: D_NET {net['name']}"
            if pin not in bank_pins:
                raise StitchError(f"{where} holds {node}, and the bank has no pin {pin}")
            if connections[copy].get(pin) is None:
                raise StitchError(f"{where} holds {node}, which the netlist leaves open")
            if unescape(connections[copy][pin]) != unescape(net["name"]):
                raise StitchError(f"{where} holds {node}, which the netlist joins to {connections[copy][pin]}")
            if pin not in port_nets:
                raise StitchError(f"{bank.path}: no D_NET holds the bank's port {pin}, needed at {node}")
            if (copy, pin) in joined:
                raise StitchError(f"{where} holds {node} a second time")
            joined.add((copy, pin))
            joints[node] = f"{net['name']}{delimiter}{first}"
            part = join_part(net, port_nets[pin], copy, pin, first, delimiter, divider, scales)
            conn += part[0]
            caps += part[1]
            resistors += part[2]
            total += part[3]
            first = part[4]
        caps = [(joints.get(a, a), joints.get(b, b) if b else None, value) for a, b, value in caps]
        resistors = [(joints.get(a, a), joints.get(b, b), value) for a, b, value in resistors]
        stitched.append((net["name"], total, conn, caps, resistors))

    for copy in sorted(copies):
        for pin, net in connections[copy].items():
            if net is not None and (copy, pin) not in joined:
                raise StitchError(f"{top.path}: no D_NET holds {copy}{delimiter}{pin} (net {net})")
    return stitched, joined


def write(path, top, stitched):
    header = ['*SPEF "ieee 1481-1999"', f"*DESIGN {top.header['DESIGN'][0]}", '*DATE ""', '*VENDOR ""',
              '*PROGRAM "stitch_spef.py"', '*VERSION ""', f"*DESIGN_FLOW {' '.join(top.header['DESIGN_FLOW'])}"]
    header += [f"*{key} {' '.join(top.header[key])}" for key in NAMING + ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT")
               if key in top.header]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(header) + "\n\n")
        for name, total, conn, caps, resistors in stitched:
            handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, rest in conn:
                handle.write(f"*{kind} {node} {' '.join(rest)}\n")
            handle.write("*CAP\n")
            for index, (a, b, value) in enumerate(caps, 1):
                handle.write(f"{index} {a} {b} {value:.6g}\n" if b else f"{index} {a} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (a, b, value) in enumerate(resistors, 1):
                handle.write(f"{index} {a} {b} {value:.6g}\n")
            handle.write("*END\n\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--copy", action="append", required=True, help="a bank instance of the top, once for each")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    copies = set(arguments.copy)
    try:
        bank = Spef(arguments.bank_spef, lambda spef, net: any(kind == "P" for kind, _, _ in net["conn"]))
        top = Spef(arguments.top_spef, lambda spef, net: any(
            kind == "I" and split_node(node, spef.header["DELIMITER"][0])[0] in copies for kind, node, _ in net["conn"]))
        for key in NAMING:
            if top.header[key] != bank.header[key]:
                raise StitchError(f"*{key} is {' '.join(top.header[key])} in {top.path} and "
                                  f"{' '.join(bank.header[key])} in {bank.path}")
        cell = bank.header["DESIGN"][0].strip('"')
        ports = bank_ports(arguments.bank_netlist, cell)
        connections = copy_connections(arguments.top_netlist, cell, ports)
        if set(connections) != copies:
            raise StitchError(f"{arguments.top_netlist}: the copies of {cell} are {' '.join(sorted(connections))}, "
                              f"not {' '.join(sorted(copies))}")
        directions = dict(bit for bits in ports.values() for bit in bits)
        stitched, joined = stitch(top, bank, copies, connections, directions)
        write(arguments.output, top, stitched)
    except (StitchError, OSError, ValueError, KeyError) as error:
        sys.exit(f"stitch: FAIL {error}")
    outputs = sum(1 for _, pin in joined if directions[pin] == "output")
    print(f"stitch: {len(stitched)} nets joined at {outputs} bank outputs and {len(joined) - outputs} bank inputs "
          f"of {len(copies)} copies, in {arguments.output}")


if __name__ == "__main__":
    main()
