#!/usr/bin/env python3
"""Wires of the named nets that cross a macro column, by layer, from a routed DEF."""
import argparse
import re
import sys
from pathlib import Path


def macro_sizes(lef_dir):
    # Block macros only, so that the columns are the SRAM columns
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        block = False
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                block = False
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if block:
                    sizes[name] = size
                name = None
    return sizes


def read_def(path, nets, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            macros.append((name, master, x0, y0, x0 + width, y0 + height))
    segments = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if name not in nets:
            continue
        layer = None
        for part in re.split(r"(?=\b(?:ROUTED|NEW)\b)", block):
            words = part.split()
            if not words or words[0] not in ("ROUTED", "NEW"):
                continue
            layer = words[1]
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for start, end in zip(points, points[1:]):
                segments.append((name, layer, start, end))
    return macros, segments


def columns(macros):
    # Macros that share an x span form one column.
    groups = {}
    for macro in macros:
        groups.setdefault((round(macro[2], 3), round(macro[4], 3)), []).append(macro)
    return [sorted(group, key=lambda macro: macro[3]) for group in groups.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    nets = {line.split()[0] for line in Path(args.nets).read_text().splitlines() if line.strip()}
    macros, segments = read_def(args.def_file, nets, macro_sizes(args.lef_dir))
    if not macros or not segments:
        sys.exit(f"no macros or no wires of the {len(nets)} nets in {args.def_file}")
    found = 0
    for column in columns(macros):
        x0, x1 = column[0][2], column[0][4]
        y0, y1 = column[0][3], column[-1][5]
        masters = sorted({macro[1] for macro in column})
        for name, layer, start, end in segments:
            if start[1] != end[1] or not y0 <= start[1] <= y1:
                continue
            left, right = sorted((start[0], end[0]))
            if right <= x0 or left >= x1:
                continue
            y = start[1]
            over = [macro[0] for macro in column if macro[3] <= y <= macro[5]]
            if over:
                place = "over " + over[0]
            else:
                below = max((macro for macro in column if macro[5] < y), key=lambda macro: macro[5])
                above = min((macro for macro in column if macro[3] > y), key=lambda macro: macro[3])
                place = f"in the {above[3] - below[5]:.3f} um gap between {below[0]} and {above[0]}"
            span = "across" if left <= x0 and right >= x1 else "into"
            print(f"{layer} {name} y={y:.3f} x={left:.3f}..{right:.3f} {span} column x={x0:.3f}..{x1:.3f} "
                  f"({'/'.join(masters)}), {place}")
            found += 1
    print(f"{found} horizontal segments of {len(nets)} nets cross or enter a macro column")


if __name__ == "__main__":
    main()
