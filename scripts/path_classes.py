#!/usr/bin/env python3
"""Group failing endpoints by start and end register."""

import argparse
import collections
import re
import sys


def register(name):
    name = re.sub(r"\$_?[A-Za-z0-9_]+_?/[A-Z0-9]+$", "", name)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_\d+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    classes = collections.defaultdict(list)
    with open(args.table) as handle:
        header = handle.readline().split()
        if header != ["slack_ps", "depth", "start", "end"]:
            sys.exit(f"path_classes.py: {args.table} has no header of a path table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"path_classes.py: line {number} of {args.table} cannot be read")
            slack, depth, start, end = float(fields[0]), int(fields[1]), fields[2], fields[3]
            classes[(register(start), register(end))].append((slack, depth))
    rows = sorted(classes.items(), key=lambda item: min(s for s, _ in item[1]))
    print(f"{'Worst (ps)':>10} {'Ends':>5} {'Depth':>5}  Start -> end")
    for (start, end), paths in rows[: args.top]:
        worst = min(paths)
        print(f"{worst[0]:10.1f} {len(paths):5d} {worst[1]:5d}  {start} -> {end}")
    total = sum(len(paths) for paths in classes.values())
    print(f"{total} failing endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
