#!/usr/bin/env python3
"""Trace the scan chains of a dpp netlist and write them out for the scan shift testbench."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

CHAINS = 8
# Held in scan shift, as the testbench drives them
SHIFT_CONSTANTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1}
# Gates between two chain elements: hold buffers, and the scan mux in front of a handshake register
LINK_DEPTH = 16


# Liberty functions, in three-valued logic with None for unknown

def logic_not(a):
    return None if a is None else 1 - a


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    return None if a is None or b is None else 1


def logic_or(a, b):
    if a == 1 or b == 1:
        return 1
    return None if a is None or b is None else 0


def logic_xor(a, b):
    return None if a is None or b is None else a ^ b


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = lambda values, operand=operand: logic_not(operand(values))
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant
        else:
            node = lambda values, name=token: values.get(name)
        while peek() == "'":
            take()
            inner = node
            node = lambda values, inner=inner: logic_not(inner(values))
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: logic_and(left(values), right(values))
        return node

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            left, right = node, term()
            if operator == "^":
                node = lambda values, left=left, right=right: logic_xor(left(values), right(values))
            else:
                node = lambda values, left=left, right=right: logic_or(left(values), right(values))
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError("cannot parse function %r" % text)
    return node


def read_liberty(paths):
    """Cells by name: pin directions, output functions, and for flops the state, next state and clear pins."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "ff": None})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pg_pin|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2) if match.group(1) == "pin" else None
                    continue
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["ff"] = {"state": match.group(1), "next": None}
                    pin = None
                    continue
                match = re.match(r"(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "direction" and pin:
                    cell["pins"][pin] = value.strip()
                elif key == "function" and pin:
                    cell["functions"][pin] = (value, parse_function(value))
                elif key == "next_state" and cell["ff"]:
                    cell["ff"]["next"] = (value, parse_function(value))
    return cells


# Netlist

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    aliases = []
    unread = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(endmodule|module|wire|reg|tri|supply[01])\b", statement):
            continue
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if match:
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases.append(match.groups())
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            unread.append(statement.split("\n")[0])
            continue
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+)\s*\)", body):
            connections[pin] = net.strip()
        instances[name] = {"master": master, "pins": connections}
    return ports, instances, aliases, unread


class Design:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.unmodelled = {i["master"] for i in instances.values()} - set(cells)
        # One name for each group of nets that an assign joins
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in instances.items():
            cell = cells.get(instance["master"])
            for pin, net in instance["pins"].items():
                net = self.find(net)
                direction = cell["pins"].get(pin) if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif cell is None:
                    self.loads[net].append((name, pin))
        self.constants = self.propagate_constants()

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, instance, pin):
        net = self.instances[instance]["pins"].get(pin)
        return self.find(net) if net else None

    def cell(self, instance):
        return self.cells.get(self.instances[instance]["master"])

    def is_flop(self, instance):
        cell = self.cell(instance)
        return bool(cell and cell["ff"])

    def propagate_constants(self):
        """Nets held constant in shift: the shift constants, ties, and the gates that they decide."""
        values = {}
        front = []
        for port, value in SHIFT_CONSTANTS.items():
            if port in self.ports:
                values[self.find(port)] = value
                front.append(self.find(port))
        for name, instance in self.instances.items():
            cell = self.cell(name)
            if cell and not cell["ff"] and not [p for p, d in cell["pins"].items() if d == "input"]:
                for pin, (_, function) in cell["functions"].items():
                    net = self.net(name, pin)
                    if net is not None:
                        values[net] = function({})
                        front.append(net)
        for instance in self.instances.values():
            for net in instance["pins"].values():
                if re.fullmatch(r"1'[bh][01]", net):
                    values[net] = int(net[-1])
                    front.append(net)
        while front:
            net = front.pop()
            for instance, _ in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell is None or cell["ff"]:
                    continue
                pins = {pin: values.get(self.net(instance, pin)) for pin in cell["pins"]}
                for output, (_, function) in cell["functions"].items():
                    target = self.net(instance, output)
                    value = function(pins)
                    if target is not None and value is not None and target not in values:
                        values[target] = value
                        front.append(target)
        return values

    def pair(self, instance, known, expression):
        """Value of an expression over the pins of an instance, for chain bit 0 and chain bit 1."""
        values = []
        for bit in (0, 1):
            pins = {}
            for pin in self.cell(instance)["pins"]:
                net = self.net(instance, pin)
                if net is None:
                    pins[pin] = None
                elif net in known:
                    pins[pin] = known[net][bit]
                else:
                    pins[pin] = self.constants.get(net)
            values.append(expression(pins))
        return tuple(values)

    def successors(self, start):
        """Flops and output ports that take the value of a net in shift, each with its inversion."""
        known = {start: (0, 1)}
        front = [start]
        flops = {}
        ports = {}
        for _ in range(LINK_DEPTH + 1):
            following = []
            for net in front:
                if net in self.ports and self.ports[net] == "output":
                    ports[net] = known[net][0]
                for instance, pin in self.loads.get(net, []):
                    cell = self.cell(instance)
                    if cell is None:
                        continue
                    if cell["ff"]:
                        state = self.pair(instance, known, cell["ff"]["next"][1])
                        if None not in state and state[0] != state[1]:
                            flops[instance] = state[0]
                        continue
                    for output, (_, function) in cell["functions"].items():
                        value = self.pair(instance, known, function)
                        target = self.net(instance, output)
                        if None in value or value[0] == value[1] or target is None or target in known:
                            continue
                        known[target] = value
                        following.append(target)
            front = following
        return flops, ports

    def flop_output(self, instance):
        """The output pin that shows the flop's state, and whether it shows it inverted."""
        cell = self.cell(instance)
        state = cell["ff"]["state"]
        for pin, (text, _) in cell["functions"].items():
            if text.replace(" ", "").strip("()") == state:
                return pin, 0
            if text.replace(" ", "").strip("()") in ("!" + state, state + "'"):
                return pin, 1
        raise ValueError("%s: no output shows the state of %s" % (instance, self.instances[instance]["master"]))


def trace(design):
    chains = []
    problems = []
    seen = {}
    for chain in range(CHAINS):
        start, end = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        elements = []
        out_inversion = None
        net, inversion = design.find(start), 0
        while start in design.ports:
            flops, ports = design.successors(net)
            if len(flops) > 1:
                problems.append("chain %d forks after %d flops, to %s" % (chain, len(elements), " ".join(sorted(flops))))
                break
            if not flops:
                if design.find(end) in ports:
                    out_inversion = inversion ^ ports[design.find(end)]
                else:
                    problems.append("chain %d stops after %d flops without reaching %s" % (chain, len(elements), end))
                break
            instance, inverted = flops.popitem()
            if instance in seen:
                problems.append("chain %d reaches %s again, which is flop %d of chain %d"
                                % (chain, instance, seen[instance][1], seen[instance][0]))
                break
            seen[instance] = (chain, len(elements))
            pin, shown_inverted = design.flop_output(instance)
            inversion ^= inverted ^ shown_inverted
            elements.append((instance, pin, inversion))
            net = design.net(instance, pin)
            if net is None:
                problems.append("chain %d stops at %s, whose %s is open" % (chain, instance, pin))
                break
        if start not in design.ports:
            problems.append("no port %s" % start)
        chains.append((elements, out_inversion))
    return chains, seen, problems


def write_include(path, chains):
    longest = max(len(elements) for elements, _ in chains)
    lines = [
        "// Written by scripts/scan_chains.py from the netlist",
        "localparam int CHAINS = %d;" % CHAINS,
        "localparam int LONGEST = %d;" % longest,
        "localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(len(e)) for e, _ in chains),
        "localparam bit OUT_INVERTED [CHAINS] = '{%s};" % ", ".join("1'b%d" % i for _, i in chains),
        "",
        "task automatic check_flops();",
    ]
    for chain, (elements, _) in enumerate(chains):
        for position, (instance, pin, inverted) in enumerate(elements):
            name = instance if instance.startswith("\\") else "\\" + instance
            lines.append("  check_flop(%d, %d, dut.%s .%s, 1'b%d, \"%s\");"
                         % (chain, position, name, pin, inverted, instance.lstrip("\\").replace("\\", "\\\\")))
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of dpp with the chains stitched")
    parser.add_argument("include", help="SystemVerilog include to write for the testbench")
    parser.add_argument("--liberty", action="append",
                        help="cell libraries (default: the ASAP7 platform's slow corner)")
    parser.add_argument("--members", help="also write each chain's flops, in order, to this table")
    args = parser.parse_args()

    libraries = args.liberty
    if not libraries:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
        libraries = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_SS_nldm_*.lib*")))
        libraries = [p for p in libraries if "_SRAM_" not in p]
    if not libraries:
        print("FAIL: no cell library found")
        return 1
    cells = read_liberty(libraries)
    ports, instances, aliases, unread = read_netlist(args.netlist)
    if not instances or unread:
        print("FAIL: %s has %d instances and %d statements that were not read, such as %s"
              % (args.netlist, len(instances), len(unread), " | ".join(unread[:3])))
        return 1
    design = Design(ports, instances, aliases, cells)

    chains, seen, problems = trace(design)

    # Every flop on a chain
    off_chain = [name for name in instances if design.is_flop(name) and name not in seen]
    if off_chain:
        problems.append("%d flops on no chain, such as %s" % (len(off_chain), " ".join(sorted(off_chain)[:4])))

    lengths = [len(elements) for elements, _ in chains]
    for chain, (elements, out_inversion) in enumerate(chains):
        print("chain %d: %d flops, scan_out %s" % (chain, len(elements),
              "not reached" if out_inversion is None else "inverted" if out_inversion else "not inverted"))
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append("chain lengths differ by %d" % (max(lengths) - min(lengths)))
    others = sorted(m for m in design.unmodelled if not m.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")))
    if others:
        problems.append("no library function for %s" % " ".join(others[:6]))

    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        return 1
    write_include(args.include, chains)
    if args.members:
        with open(args.members, "w") as handle:
            for chain, (elements, _) in enumerate(chains):
                for position, (instance, _, _) in enumerate(elements):
                    handle.write("%d\t%d\t%s\n" % (chain, position, instance.lstrip("\\")))
    print("PASS: %d chains of %s flops, written to %s" % (CHAINS, " ".join(map(str, lengths)), args.include))
    return 0


if __name__ == "__main__":
    sys.exit(main())
