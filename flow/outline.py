#!/usr/bin/env python3
"""Die, core and macro column places of dpp from its standard-cell area."""

import argparse
import glob
import math
import os
import sys

# Logic strips of the first layout, on a 181.98 um core
FIRST_CORE_WIDTH = 181.98
FIRST_WEST_STRIP = 36.0
FIRST_MIDDLE_STRIP = 45.5

MACROS_PER_COLUMN = 3


def read_sizes(folder, names):
    sizes = {}
    found_in = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        current = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                # A definition has no semicolon, unlike the SITE line inside each cell.
                if len(words) == 2 and words[0] in ("MACRO", "SITE") and words[1] in names:
                    current = words[1]
                elif current and words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                    if sizes.setdefault(current, size) != size:
                        sys.exit("outline.py: %s is %s x %s um in %s but %s x %s um in %s"
                                 % (current, *size, path, *sizes[current], found_in[current]))
                    found_in.setdefault(current, path)
                    current = None
                elif current and words[:2] == ["END", current]:
                    current = None
    missing = sorted(set(names) - set(sizes))
    if missing:
        sys.exit("outline.py: no size for %s in %s/*.lef" % (" ".join(missing), folder))
    return sizes


def number(value, places):
    return "%.12g" % round(value, places)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--site", required=True, help="placement site")
    parser.add_argument("--bank", required=True, help="macro of the two bank columns")
    parser.add_argument("--line", required=True, help="macro of the line buffer column")
    parser.add_argument("--cell-area", type=float, required=True, help="standard cells besides taps (um2)")
    parser.add_argument("--tap-share", type=float, required=True, help="taps as a share of the core")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--ring", type=float, required=True, help="space between die and core (um)")
    parser.add_argument("--verbose", action="store_true", help="print the derivation on standard error")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir, {args.site, args.bank, args.line})
    site_width, row_height = sizes[args.site]
    bank_width, bank_height = sizes[args.bank]
    line_width, line_height = sizes[args.line]

    # Core
    macro_area = MACROS_PER_COLUMN * (2 * bank_width * bank_height + line_width * line_height)
    if not 0 <= args.tap_share < args.utilization <= 1:
        sys.exit("outline.py: utilization %g must lie above the tap share %g and at most 1"
                 % (args.utilization, args.tap_share))
    core_area = (args.cell_area + macro_area) / (args.utilization - args.tap_share)
    sites = round(math.sqrt(core_area / args.aspect) / site_width)
    rows = round(args.aspect * sites * site_width / row_height)
    width = sites * site_width
    height = rows * row_height

    # Macro columns
    columns_width = 2 * bank_width + line_width
    scale = (width - columns_width) / (FIRST_CORE_WIDTH - columns_width)
    bank0_x = FIRST_WEST_STRIP * scale
    line_x = bank0_x + 2 * bank_width + FIRST_MIDDLE_STRIP * scale
    if scale <= 0 or line_x + line_width >= width:
        sys.exit("outline.py: the macro columns do not fit a core %.2f um wide" % width)

    if args.verbose:
        print("macros %.2f um2, cells and macros %.2f um2, core needed %.1f um2"
              % (macro_area, args.cell_area + macro_area, core_area), file=sys.stderr)
        print("core %d sites by %d rows, %.3f x %.3f um, %.1f um2, height over width %.4f"
              % (sites, rows, width, height, width * height, height / width), file=sys.stderr)
        print("utilization %.2f%% with taps, strips scaled by %.4f, east strip %.2f um"
              % (100 * ((args.cell_area + macro_area) / (width * height) + args.tap_share), scale,
                 width - line_x - line_width), file=sys.stderr)

    # Outline to the 1 nm database unit, column places to 10 nm, which macros.tcl snaps to the site grid
    ring = args.ring
    die = [0, 0, width + 2 * ring, height + 2 * ring]
    core = [ring, ring, ring + width, ring + height]
    print(" ".join([number(v, 3) for v in die + core] + [number(bank0_x, 2), number(line_x, 2)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
