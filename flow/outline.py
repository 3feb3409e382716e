#!/usr/bin/env python3
"""Die and core of a design from its standard-cell area and the macros of its column description."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import columns  # noqa: E402


def number(value, places):
    return "%.12g" % round(value, places)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", required=True, help="the design's column description")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--cell-area", type=float, required=True, help="standard cells besides taps (um2)")
    parser.add_argument("--tap-share", type=float, required=True, help="taps as a share of the core")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--ring", type=float, required=True, help="space between die and core (um)")
    parser.add_argument("--verbose", action="store_true", help="print the derivation on standard error")
    args = parser.parse_args()

    try:
        description = columns.load(args.columns)
        sizes = columns.read_sizes(args.lef_dir, set(columns.masters(description)) | {columns.SITE})
    except columns.DescriptionError as error:
        sys.exit("outline.py: %s" % error)
    site_width, row_height = sizes[columns.SITE]

    # Core
    macro_area = columns.macro_area(description, sizes)
    if not 0 <= args.tap_share < args.utilization <= 1:
        sys.exit("outline.py: utilization %g must lie above the tap share %g and at most 1"
                 % (args.utilization, args.tap_share))
    core_area = (args.cell_area + macro_area) / (args.utilization - args.tap_share)
    sites = round(math.sqrt(core_area / args.aspect) / site_width)
    rows = round(args.aspect * sites * site_width / row_height)
    width = sites * site_width
    height = rows * row_height

    # The columns must fit this core.
    ring = args.ring
    core = [ring, ring, ring + width, ring + height]
    try:
        places = columns.places(description, sizes, core)
        _, scale = columns.strip_offsets(description, sizes, width)
    except columns.DescriptionError as error:
        sys.exit("outline.py: %s" % error)

    if args.verbose:
        print("macros %.2f um2, cells and macros %.2f um2, core needed %.1f um2"
              % (macro_area, args.cell_area + macro_area, core_area), file=sys.stderr)
        print("core %d sites by %d rows, %.3f x %.3f um, %.1f um2, height over width %.4f"
              % (sites, rows, width, height, width * height, height / width), file=sys.stderr)
        print("utilization %.2f%% with taps, strips scaled by %.4f"
              % (100 * ((args.cell_area + macro_area) / (width * height) + args.tap_share), scale), file=sys.stderr)
        for place in places:
            print("%-48s %-18s x %8.3f y %8.3f %s" % (place["instance"], place["master"], place["x"], place["y"],
                                                      place["orientation"]), file=sys.stderr)

    # Outline to the 1 nm database unit
    die = [0, 0, width + 2 * ring, height + 2 * ring]
    print(" ".join(number(v, 3) for v in die + core))
    return 0


if __name__ == "__main__":
    sys.exit(main())
