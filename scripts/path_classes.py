#!/usr/bin/env python3
"""Group endpoints by start and end register.

Reads the path tables of scripts/path_classes.tcl (slack_ps, depth, start, end) and of
scripts/worst_paths.tcl, which adds the late clock arrival at the launching register, the early one at the
capturing register and the clock gates they hang on. For those, each class also gives the capture minus
launch arrival of its worst path (before the common path's pessimism is given back) and the gates.
"""

import argparse
import collections
import re
import sys

SHORT = ["slack_ps", "depth", "start", "end"]
LONG = ["slack_ps", "depth", "launch_ps", "capture_ps", "launch_gate", "capture_gate", "start", "end"]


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
        if header not in (SHORT, LONG):
            sys.exit(f"path_classes.py: {args.table} has no header of a path table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"path_classes.py: line {number} of {args.table} cannot be read")
            row = dict(zip(header, fields))
            try:
                slack, depth = float(row["slack_ps"]), int(row["depth"])
                skew = None
                if header == LONG and "-" not in (row["launch_ps"], row["capture_ps"]):
                    skew = float(row["capture_ps"]) - float(row["launch_ps"])
            except ValueError:
                sys.exit(f"path_classes.py: line {number} of {args.table} cannot be read")
            gates = (row.get("launch_gate", ""), row.get("capture_gate", ""))
            classes[(register(row["start"]), register(row["end"]))].append((slack, depth, skew, gates))
    if not classes:
        print("no endpoints")
        return
    rows = sorted(classes.items(), key=lambda item: min(p[0] for p in item[1]))
    long = header == LONG
    print(f"{'Worst (ps)':>10} {'Ends':>5} {'Depth':>5}" + (f" {'Clock (ps)':>10}" if long else "") + "  Start -> end")
    for (start, end), paths in rows[: args.top]:
        worst = min(paths, key=lambda p: p[0])
        text = f"{worst[0]:10.1f} {len(paths):5d} {worst[1]:5d}"
        if long:
            text += f" {worst[2]:10.1f}" if worst[2] is not None else f" {'-':>10}"
        print(f"{text}  {start} -> {end}")
        if long:
            print(f"{'':30}  gates {worst[3][0]} -> {worst[3][1]}")
    total = sum(len(paths) for paths in classes.values())
    print(f"{total} endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
