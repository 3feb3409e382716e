#!/usr/bin/env python3
"""Copies of a final DEF and GDS, each with one standard cell moved by one site."""

import argparse
import re
import sys

from base_digest import kind_of

PLACE = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")


def site_width(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"]:
                return int(words[words.index("STEP") + 1]) / units
    sys.exit(f"move_cell.py: {path} has no rows")


def move_def(source, target, site):
    units = None
    moved = None
    inside = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and moved is None:
                match = PLACE.match(line)
                if match and kind_of(match.group(3)) == "cell":
                    x = int(match.group(4))
                    step = round(site * units)
                    line = f"{match.group(1)}{x + step}{match.group(5)}{match.group(6)}{match.group(7)}\n"
                    moved = f"{match.group(2)} ({match.group(3)}) from x {x} to {x + step}"
            out.write(line)
    if moved is None:
        sys.exit(f"move_cell.py: no placed standard cell in {source}")
    print(f"move_cell.py: {target}: moved {moved} (DEF units)")


def move_gds(source, target, site):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    gate = layout.find_layer(7, 0)
    if gate is None:
        sys.exit(f"move_cell.py: {source} has no gate layer")
    chosen = None
    for instance in top.each_inst():
        if kind_of(instance.cell.name) == "cell" and not instance.cell.shapes(gate).is_empty():
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"move_cell.py: no standard cell instance in {source}")

    step = round(site / layout.dbu)
    before = str(chosen.trans)
    chosen.transform(db.Trans(db.Vector(step, 0)))
    layout.write(target)
    print(f"move_cell.py: {target}: moved an instance of {chosen.cell.name} from {before} to {chosen.trans} (GDS units)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("def_copy")
    parser.add_argument("gds_copy")
    args = parser.parse_args()
    site = site_width(args.def_file)
    move_def(args.def_file, args.def_copy, site)
    move_gds(args.gds_file, args.gds_copy, site)


if __name__ == "__main__":
    main()
