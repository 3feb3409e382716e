#!/usr/bin/env python3
"""Start the two copies of a flattened miter in the same state and merge the flops that stay in step.

Every flop of the mutant copy is paired with the design copy's flop of the same name, and both copies
start alike, registers without a reset included. A pair outside the divergent list is merged: the mutant
flop is removed and its output taken from the design flop, and the next states of the two flops are
asserted equal in every state. By induction over time the merged miter then behaves as the two copies
do. Divergent pairs keep both flops and are only assumed equal at the start. The free read data of the
mutant copy's macros is replaced by the design copy's, which is sound only while the miter also proves
that the macros see the same accesses.
"""

import argparse
import re
import sys


def read_cells(body):
    """Cells of a module body as (first line, last line, type, name, {port: signal}, {parameter: value})."""
    cells = []
    index = 0
    while index < len(body):
        words = body[index].split()
        if len(words) == 3 and words[0] == "cell":
            first = index
            ports = {}
            parameters = {}
            while body[index].strip() != "end":
                line = body[index].strip()
                if line.startswith("connect "):
                    port, signal = line[len("connect "):].split(" ", 1)
                    ports[port] = signal
                elif line.startswith("parameter "):
                    parameter, value = line[len("parameter "):].split(" ", 1)
                    parameters[parameter] = value
                index += 1
            cells.append((first, index, words[1], words[2], ports, parameters))
        index += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--design", required=True, help="instance names of the design copy, comma separated")
    parser.add_argument("--mutant", required=True, help="the mutant copy's names, in the same order")
    parser.add_argument("--divergent", default="", help="design copy registers that may differ, comma separated")
    parser.add_argument("--initial-only", action="store_true", help="merge nothing, only start alike")
    args = parser.parse_args()

    design_names = args.design.split(",")
    mutant_names = args.mutant.split(",")
    divergent = [name for name in args.divergent.split(",") if name]

    def rename(signal, old_names, new_names):
        for old, new in zip(old_names, new_names):
            signal = re.sub(r"(?<=\\)" + re.escape(old) + r"\.", new + ".", signal)
        return signal

    def copy_of(signal, names):
        return any("\\" + name + "." in signal for name in names)

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    header = f"module \\{args.module}"
    if lines.count(header) != 1:
        sys.exit(f"same_start.py: module {args.module} not found once in {args.source}")
    start = lines.index(header)
    stop = next(i for i in range(start, len(lines)) if lines[i] == "end")
    body = lines[start + 1:stop]
    cells = read_cells(body)

    # Pairs of flops, by the name of their output
    design_flops = {}
    mutant_flops = {}
    for cell in cells:
        kind, ports = cell[2], cell[4]
        if "\\Q" not in ports:
            continue
        if kind not in ("$dff", "$dffe"):
            sys.exit(f"same_start.py: state element {cell[3]} of type {kind} is not a plain flop")
        if copy_of(ports["\\Q"], design_names):
            design_flops[ports["\\Q"]] = cell
        elif copy_of(ports["\\Q"], mutant_names):
            mutant_flops[ports["\\Q"]] = cell

    pairs = []
    for signal, cell in design_flops.items():
        other = mutant_flops.get(rename(signal, design_names, mutant_names))
        if other is None or other[5]["\\WIDTH"] != cell[5]["\\WIDTH"]:
            sys.exit(f"same_start.py: no partner of the same width for {signal}")
        pairs.append((cell, other))
    if len(pairs) != len(mutant_flops):
        sys.exit(f"same_start.py: {len(mutant_flops)} mutant flops but {len(pairs)} pairs")
    for name in divergent:
        if not any("\\" + name in pair[0][4]["\\Q"] for pair in pairs):
            sys.exit(f"same_start.py: divergent register {name} is not a flop")

    def is_divergent(pair):
        return any("\\" + name in pair[0][4]["\\Q"] for name in divergent)

    merged = [] if args.initial_only else [pair for pair in pairs if not is_divergent(pair)]
    kept = [pair for pair in pairs if pair not in merged]

    removed = set()
    added = []
    connections = []
    serial = 0

    def width(cell):
        return int(cell[5]["\\WIDTH"])

    def next_state(cell):
        """Signal of the flop's next state, with a mux added for an enable."""
        nonlocal serial
        ports = cell[4]
        if cell[2] == "$dff":
            return ports["\\D"]
        serial += 1
        name = f"$same_start_next_{serial}"
        held, loaded = ports["\\Q"], ports["\\D"]
        if cell[5].get("\\EN_POLARITY", "1").strip().endswith("0"):
            held, loaded = loaded, held
        added.extend([
            f"  wire width {width(cell)} {name}",
            f"  cell $mux {name}_mux",
            f"    parameter \\WIDTH {width(cell)}",
            f"    connect \\A {held}",
            f"    connect \\B {loaded}",
            "    connect \\S " + ports["\\EN"],
            f"    connect \\Y {name}",
            "  end",
        ])
        return name

    def compare(tag, left, right, bits):
        added.extend([
            f"  wire $same_start_{tag}",
            f"  cell $eq $same_start_{tag}_eq",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {bits}",
            f"    parameter \\B_WIDTH {bits}",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A { " + " ".join(left) + " }",
            "    connect \\B { " + " ".join(right) + " }",
            f"    connect \\Y $same_start_{tag}",
            "  end",
        ])

    # Merged pairs: the design flop drives both copies, and the two next states must agree.
    if merged:
        design_next = [next_state(design) for design, _ in merged]
        mutant_next = [next_state(mutant) for _, mutant in merged]
        compare("next", design_next, mutant_next, sum(width(design) for design, _ in merged))
        added.extend(["  cell $assert $same_start_assert", "    connect \\A $same_start_next",
                      "    connect \\EN 1'1", "  end"])
        for design, mutant in merged:
            removed.update(range(mutant[0], mutant[1] + 1))
            connections.append("  connect " + mutant[4]["\\Q"] + " " + design[4]["\\Q"])

    # Kept pairs start alike
    if kept:
        added.extend(["  wire $same_start_initial", "  cell $initstate $same_start_initstate",
                      "    connect \\Y $same_start_initial", "  end"])
        compare("start", [design[4]["\\Q"] for design, _ in kept], [mutant[4]["\\Q"] for _, mutant in kept],
                sum(width(design) for design, _ in kept))
        added.extend(["  cell $assume $same_start_assume", "    connect \\A $same_start_start",
                      "    connect \\EN $same_start_initial", "  end"])

    # Mutant macros read what the design's read
    shared = 0
    for first, last, kind, name, ports, parameters in cells:
        if kind == "$anyseq" and copy_of(ports["\\Y"], mutant_names):
            removed.update(range(first, last + 1))
            connections.append("  connect " + ports["\\Y"] + " " + rename(ports["\\Y"], mutant_names, design_names))
            shared += 1

    body = [line for i, line in enumerate(body) if i not in removed]
    lines[start + 1:stop] = body + added + connections
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print(f"same_start.py: {len(pairs)} flop pairs, {len(merged)} merged, {len(kept)} kept "
          f"({sum(width(design) for design, _ in kept)} bits), {shared} macro read ports shared")


if __name__ == "__main__":
    main()
