#!/usr/bin/env python3
"""Flops of a synthesized netlist by the clock that reaches them: clk itself or a clock gate"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
GATE_MASTER = re.compile(r"^ICG")

# Synthesis appends the inferred register type to the name, such as $_SDFFE_ for a synchronous
# reset with an enable.
TYPE_SUFFIX = re.compile(r"\$_([A-Z]+)_.*$")


def read_cells(path):
    """Master, name and pin nets of every cell instance, in a flat netlist"""
    cells = []
    with open(path) as netlist:
        statement = []
        for line in netlist:
            if not statement and not INSTANCE.match(line):
                continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = " ".join(statement)
            statement = []
            master, name = INSTANCE.match(text).groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(text)}
            cells.append((master, name.lstrip("\\"), pins))
    return cells


def register_of(name):
    """RTL register of a flop, with the bit index and the type suffix taken off"""
    kind = TYPE_SUFFIX.search(name)
    base = TYPE_SUFFIX.sub("", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return base, kind.group(1) if kind else ""


def collapse(name):
    """Name with every generate and array index replaced by *"""
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--table", help="one line for each flop: name, register, type, clock source")
    parser.add_argument("--gates", help="one line for each clock gate: instance, flops behind it")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    gate_of_net = {}
    gates = []
    for master, name, pins in cells:
        if GATE_MASTER.match(master):
            gate_of_net[pins["GCLK"]] = name
            gates.append(name)

    # Clock source of every flop
    flops = []
    unknown = []
    for master, name, pins in cells:
        if not FLOP_MASTER.match(master):
            continue
        net = pins.get("CLK")
        if net == args.clock:
            source = args.clock
        elif net in gate_of_net:
            source = gate_of_net[net]
        else:
            source = "?"
            unknown.append(name)
        register, kind = register_of(name)
        flops.append((name, register, kind, source))

    behind_gate = Counter(source for _, _, _, source in flops if source not in (args.clock, "?"))
    free = [flop for flop in flops if flop[3] == args.clock]

    print(f"flops {len(flops)}")
    print(f"flops on {args.clock} {len(free)}")
    print(f"flops behind clock gates {sum(behind_gate.values())} ({len(gates)} gates)")
    print(f"flops on another net {len(unknown)}")
    print(f"gates driving no flop {sum(1 for gate in gates if gate not in behind_gate)}")

    # Gates by their RTL instance, generate indices collapsed
    gate_groups = defaultdict(lambda: [0, 0])
    for gate in gates:
        key = collapse(gate.removesuffix(".u_cell"))
        gate_groups[key][0] += 1
        gate_groups[key][1] += behind_gate.get(gate, 0)
    print()
    print(f"{'Gate instance':58s} {'Gates':>5s} {'Flops':>6s} {'Each':>5s}")
    for key, (count, flop_count) in sorted(gate_groups.items()):
        each = f"{flop_count // count}" if flop_count % count == 0 else "-"
        print(f"{key:58s} {count:5d} {flop_count:6d} {each:>5s}")

    # Free-running flops by module instance
    by_module = Counter(name.split(".")[0] for name, _, _, _ in free)
    print()
    print(f"{'Module instance':20s} {'Flops on ' + args.clock:>14s}")
    for module, count in sorted(by_module.items(), key=lambda item: -item[1]):
        print(f"{module:20s} {count:14d}")

    # Free-running flops by RTL register, generate indices collapsed
    by_register = defaultdict(lambda: [0, Counter()])
    for _, register, kind, _ in free:
        key = collapse(register)
        by_register[key][0] += 1
        by_register[key][1][kind] += 1
    print()
    print(f"{'Register on ' + args.clock:58s} {'Bits':>5s}  Type")
    for key, (count, kinds) in sorted(by_register.items(), key=lambda item: (-item[1][0], item[0])):
        kind = ",".join(sorted(kinds))
        print(f"{key:58s} {count:5d}  {kind}")

    if args.table:
        with open(args.table, "w") as table:
            for row in flops:
                table.write("\t".join(row) + "\n")

    if args.gates:
        with open(args.gates, "w") as table:
            for gate in gates:
                table.write(f"{gate}\t{behind_gate.get(gate, 0)}\n")

    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
