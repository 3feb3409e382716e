#!/usr/bin/env python3
"""Port timing of the hand-off models against the block's own, stream by stream and corner by corner."""

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")
STREAMS = ("tile", "status", "base", "out")
# Each figure: its name, the port direction, the column of the table and whether the worst is the largest
FIGURES = (
    ("input setup", "input", 2, True),
    ("input hold", "input", 3, True),
    ("clock to output, longest", "output", 2, True),
    ("clock to output, shortest", "output", 3, False),
)


def read_table(path):
    """Rows of a port table: port to (direction, late, early), with None for a port that is not timed."""
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        name, direction, late, early = words
        if late == "-" and early == "-":
            ports[name] = (direction, None, None)
            continue
        try:
            ports[name] = (direction, float(late), float(early))
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ports:
        raise ValueError(f"{path} is empty")
    return ports


def stream_of(port):
    return port.split("_", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of model_CORNER.tsv and block_CORNER.tsv")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps at any port")
    args = parser.parse_args()

    faults = []
    rows = []
    largest = {}
    for corner in CORNERS:
        try:
            model = read_table(os.path.join(args.folder, f"model_{corner}.tsv"))
            block = read_table(os.path.join(args.folder, f"block_{corner}.tsv"))
        except ValueError as error:
            faults.append(str(error))
            continue
        if set(model) != set(block):
            faults.append(f"{corner}: the model and the netlist have different stream ports: "
                          f"{sorted(set(model) ^ set(block))[:5]}")
            continue
        for port in sorted(model):
            if stream_of(port) not in STREAMS:
                faults.append(f"{corner}: {port} belongs to no stream")
            if (model[port][1] is None) != (block[port][1] is None):
                side = "model" if model[port][1] is None else "netlist"
                faults.append(f"{corner}: {port} is not timed in the {side}")
        for stream in STREAMS:
            for figure, direction, column, largest_is_worst in FIGURES:
                pairs = [(model[port][column - 1], block[port][column - 1]) for port in model
                         if stream_of(port) == stream and model[port][0] == direction
                         and model[port][1] is not None and block[port][1] is not None]
                if not pairs:
                    faults.append(f"{corner}: no timed {direction} of the {stream} stream")
                    continue
                pick = max if largest_is_worst else min
                worst_model = pick(pair[0] for pair in pairs)
                worst_block = pick(pair[1] for pair in pairs)
                spread = max(abs(pair[0] - pair[1]) for pair in pairs)
                rows.append((corner, stream, figure, len(pairs), worst_model, worst_block, spread))
                largest[corner] = max(largest.get(corner, 0.0), spread)

    print(f"{'Corner':6} {'Stream':7} {'Figure':26} {'Ports':>5} {'Model':>8} {'Netlist':>8} "
          f"{'Difference':>10} {'Largest at a port':>17}")
    for corner, stream, figure, count, worst_model, worst_block, spread in rows:
        print(f"{corner:6} {stream:7} {figure:26} {count:5d} {worst_model:8.1f} {worst_block:8.1f} "
              f"{worst_model - worst_block:10.1f} {spread:17.1f}")
    with open(os.path.join(args.folder, "differences.tsv"), "w") as table:
        table.write("corner\tstream\tfigure\tports\tmodel_ps\tnetlist_ps\tdifference_ps\tlargest_at_port_ps\n")
        for corner, stream, figure, count, worst_model, worst_block, spread in rows:
            table.write(f"{corner}\t{stream}\t{figure}\t{count}\t{worst_model:.2f}\t{worst_block:.2f}\t"
                        f"{worst_model - worst_block:.2f}\t{spread:.2f}\n")

    for corner, spread in sorted(largest.items()):
        if spread > args.tolerance:
            faults.append(f"{corner}: a port differs by {spread:.1f} ps, more than {args.tolerance:g} ps")
    for fault in faults:
        print(f"handoff_compare.py: fault: {fault}")
    if faults:
        print("handoff_compare.py: FAIL")
        return 1
    print(f"handoff_compare.py: PASS, every stream port within {args.tolerance:g} ps at {', '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
