#!/usr/bin/env python3
"""Compare the abstract of dpp with an earlier release's: size, and for each edge the pins, their order
and their places. The pin on an edge is the one whose first port shape touches it; the supply pins, whose
shapes are straps over the whole block, are left out. Fails if the two abstracts do not hold the same
signal pins, or if the names or order along any edge differ."""

import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_compare.py: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not layer or not rect:
            sys.exit(f"lef_compare.py: pin {name} of {path} has no port shape")
        x0, y0, x1, y1 = map(float, rect.groups())
        if y0 <= 0.0:
            edge, place = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, place = "north", (x0 + x1) / 2
        elif x0 <= 0.0:
            edge, place = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, place = "east", (y0 + y1) / 2
        else:
            sys.exit(f"lef_compare.py: pin {name} of {path} touches no edge")
        pins[name] = (edge, place, layer.group(1))
    if not pins:
        sys.exit(f"lef_compare.py: {path} has no signal pins")
    return width, height, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("current")
    args = parser.parse_args()
    old_w, old_h, old = read_lef(args.earlier)
    new_w, new_h, new = read_lef(args.current)
    status = 0
    print(f"Size: {old_w:.3f} x {old_h:.3f} um ({old_w * old_h:,.1f} um2) in {args.earlier}")
    print(f"      {new_w:.3f} x {new_h:.3f} um ({new_w * new_h:,.1f} um2) in {args.current}")
    if set(old) != set(new):
        print(f"pins only in {args.earlier}: {sorted(set(old) - set(new))[:10]}")
        print(f"pins only in {args.current}: {sorted(set(new) - set(old))[:10]}")
        status = 1
    print(f"{'Edge':6} {'Pins':>5} {'Order':>6} {'Layers':>12}  {'Span earlier (um)':>20} {'Span now (um)':>17}  Moved (um)")
    for edge in ("west", "east", "south", "north"):
        old_edge = sorted((p[1], n) for n, p in old.items() if p[0] == edge)
        new_edge = sorted((p[1], n) for n, p in new.items() if p[0] == edge)
        old_names = [n for _, n in old_edge]
        new_names = [n for _, n in new_edge]
        same = old_names == new_names
        if not same:
            status = 1
        layers = ",".join(sorted({new[n][2] for n in new_names})) or "-"
        if old_edge and new_edge:
            moved = [new[n][1] - old[n][1] for n in new_names if n in old]
            span_old = f"{old_edge[0][0]:.3f}..{old_edge[-1][0]:.3f}"
            span_new = f"{new_edge[0][0]:.3f}..{new_edge[-1][0]:.3f}"
            moved_text = f"{min(moved):+.3f}..{max(moved):+.3f}" if moved else "-"
        else:
            span_old = span_new = moved_text = "-"
        print(f"{edge:6} {len(new_names):5d} {'equal' if same else 'DIFFER':>6} {layers:>12}  {span_old:>20} {span_new:>17}  {moved_text}")
    layer_changes = [n for n in new if n in old and new[n][2] != old[n][2]]
    print(f"pins on another layer: {len(layer_changes)}")
    if layer_changes:
        status = 1
    print("lef-compare: " + ("names and order equal on every edge" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
