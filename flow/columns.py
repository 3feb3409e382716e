#!/usr/bin/env python3
"""Macro columns, unit prefix and register groups of a design, from its column description.

    columns.py DESCRIPTION --tcl
    columns.py DESCRIPTION --places --core "X0 Y0 X1 Y1" [--lef-dir DIR]
"""

import argparse
import glob
import json
import math
import os
import sys

ORIENTATIONS = {"R0", "MY"}
SIDES = {"west", "east"}
SPARE_KINDS = {"control", "registers", "array"}
SITE = "asap7sc7p5t"
M4_PITCH = 0.048


class DescriptionError(Exception):
    pass


def tcl_round(value):
    """Round half away from zero, as Tcl's round() does, so that places match the layout scripts'."""
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def load(path):
    try:
        with open(path) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        raise DescriptionError("cannot read %s: %s" % (path, error))
    for key in ("design", "prefix", "units", "columns", "stack_gap_pitches", "reference_core_width",
                "crossing_registers", "west_strip_density", "targets"):
        if key not in description:
            raise DescriptionError("%s gives no %s" % (path, key))
    names = set()
    for column in description["columns"]:
        name = column.get("name")
        if not name or name in names:
            raise DescriptionError("%s: a column without a name, or %s twice" % (path, name))
        names.add(name)
        if column.get("orientation") not in ORIENTATIONS:
            raise DescriptionError("%s: column %s is neither R0 nor MY" % (path, name))
        if not column.get("macros") or not column.get("masters"):
            raise DescriptionError("%s: column %s lists no macros or masters" % (path, name))
        if len(column["macros"]) != len(column["masters"]):
            raise DescriptionError("%s: column %s has %d macros and %d masters"
                                   % (path, name, len(column["macros"]), len(column["masters"])))
        ways = [key for key in ("x", "abut", "facing") if key in column]
        if len(ways) != 1:
            raise DescriptionError("%s: column %s needs one of x, abut and facing" % (path, name))
    for column in description["columns"]:
        for key in ("abut", "facing", "middle_of"):
            other = column.get(key)
            if isinstance(other, dict):
                other = other.get("column")
            if key in column and other not in names:
                raise DescriptionError("%s: column %s refers to no column %s" % (path, column["name"], other))
    if not any(column.get("bank") for column in description["columns"]):
        raise DescriptionError("%s: no column is marked as a bank" % path)
    for unit in description["units"]:
        if unit.get("spares") not in SPARE_KINDS:
            raise DescriptionError("%s: unit %s has no spare density of %s"
                                   % (path, unit.get("name"), " ".join(sorted(SPARE_KINDS))))
    for group in description["crossing_registers"]:
        if group.get("side") not in SIDES:
            raise DescriptionError("%s: register group %s has no side" % (path, group.get("registers")))
    return description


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
                        raise DescriptionError("%s is %s x %s um in %s but %s x %s um in %s"
                                               % (current, *size, path, *sizes[current], found_in[current]))
                    found_in.setdefault(current, path)
                    current = None
                elif current and words[:2] == ["END", current]:
                    current = None
    missing = sorted(set(names) - set(sizes))
    if missing:
        raise DescriptionError("no size for %s in %s/*.lef" % (" ".join(missing), folder))
    return sizes


def default_lef_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def masters(description):
    return sorted({master for column in description["columns"] for master in column["masters"]})


def macro_area(description, sizes):
    return sum(sizes[master][0] * sizes[master][1]
               for column in description["columns"] for master in column["masters"])


def column_width(column, sizes):
    return max(sizes[master][0] for master in column["masters"])


def column_height(column, sizes, gap):
    return sum(sizes[master][1] for master in column["masters"]) + gap * (len(column["masters"]) - 1)


def strip_offsets(description, sizes, core_width):
    """x of each column that sits in the strips, from the core's west edge, rounded to 10 nm.

    The columns placed by x or abutted take the full height, and the logic between them scales with the
    core's width from the reference core. A column facing another stands inside a strip."""
    strip_columns = [c for c in description["columns"] if "facing" not in c]
    fixed = sum(column_width(c, sizes) for c in strip_columns)
    reference = description["reference_core_width"]
    scale = (core_width - fixed) / (reference - fixed)
    offsets = {}
    west_widths = 0.0
    for column in sorted((c for c in strip_columns if "x" in c), key=lambda c: c["x"]):
        offsets[column["name"]] = round(west_widths + (column["x"] - west_widths) * scale, 2)
        west_widths += column_width(column, sizes)
        for other in strip_columns:
            if other.get("abut") == column["name"]:
                west_widths += column_width(other, sizes)
    if scale <= 0:
        raise DescriptionError("the macro columns do not fit a core %.2f um wide" % core_width)
    return offsets, scale


def places(description, sizes, core):
    """Lower-left corner and orientation of every macro in a core box (um), as macros.tcl places them."""
    x0, y0, x1, y1 = core
    site = sizes[SITE][0]
    gap = description["stack_gap_pitches"] * M4_PITCH
    offsets, _ = strip_offsets(description, sizes, x1 - x0)
    columns = {c["name"]: c for c in description["columns"]}
    x_of = {}
    bottom_of = {}

    def place_x(name):
        if name in x_of:
            return x_of[name]
        column = columns[name]
        width = column_width(column, sizes)
        if "x" in column:
            x = tcl_round((x0 + offsets[name]) / site) * site
        elif "abut" in column:
            other = columns[column["abut"]]
            x = place_x(other["name"]) + column_width(other, sizes)
        else:
            other = columns[column["facing"]["column"]]
            face_gap = column["facing"]["gap"]
            if other["orientation"] == "R0":
                face = place_x(other["name"]) - face_gap - width
            else:
                face = place_x(other["name"]) + column_width(other, sizes) + face_gap
            x = tcl_round(face / site) * site
        x_of[name] = x
        return x

    def place_bottom(name):
        if name in bottom_of:
            return bottom_of[name]
        column = columns[name]
        height = column_height(column, sizes, gap)
        if "middle_of" in column:
            other = columns[column["middle_of"]]
            low = place_bottom(other["name"])
            span = column_height(other, sizes, gap)
        else:
            low = y0
            span = y1 - y0
        bottom = tcl_round((low + (span - height) / 2) / M4_PITCH) * M4_PITCH
        bottom_of[name] = bottom
        return bottom

    placed = []
    for column in description["columns"]:
        x = place_x(column["name"])
        y = place_bottom(column["name"])
        for instance, master in zip(column["macros"], column["masters"]):
            placed.append({"instance": description["prefix"] + instance, "master": master, "column": column["name"], "x": x, "y": y,
                           "orientation": column["orientation"]})
            y = y + sizes[master][1] + gap
        if y - gap > y1 + 1e-6 or place_bottom(column["name"]) < y0 - 1e-6 or x < x0 - 1e-6 \
                or x + column_width(column, sizes) > x1 + 1e-6:
            raise DescriptionError("column %s does not fit the core" % column["name"])
    return placed


def tcl_word(text):
    text = str(text)
    if text and all(c.isalnum() or c in "_.:-+/" for c in text):
        return text
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def as_tcl(description):
    """A Tcl dict of what the layout scripts look up by name."""
    prefix = description["prefix"]
    units = []
    for unit in description["units"]:
        units += [unit["name"], prefix + unit["instance"], unit["spares"]]
    groups = []
    for group in description["crossing_registers"]:
        groups += [prefix + group["registers"], group["side"], group["distance"], group["offset"], group["bits"]]
    banks = [prefix + m for c in description["columns"] if c.get("bank") for m in c["macros"]]
    entries = [
        ("design", tcl_word(description["design"])),
        ("prefix", tcl_word(prefix)),
        ("units", "{%s}" % tcl_list(units)),
        ("crossing_registers", "{%s}" % tcl_list(groups)),
        ("bank_macros", "{%s}" % tcl_list(banks)),
        ("west_strip_density", tcl_word(description["west_strip_density"])),
        ("macros", "{%s}" % tcl_list(prefix + m for c in description["columns"] for m in c["macros"])),
    ]
    return "\n".join("%s %s" % entry for entry in entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("description", help="the design's columns.json")
    parser.add_argument("--tcl", action="store_true", help="print the names that the layout scripts use")
    parser.add_argument("--places", action="store_true", help="print each macro's place in the core")
    parser.add_argument("--core", help="core box in um: X0 Y0 X1 Y1")
    parser.add_argument("--lef-dir", default=default_lef_dir())
    args = parser.parse_args()
    try:
        description = load(args.description)
        if args.tcl:
            print(as_tcl(description))
        if args.places:
            if not args.core:
                raise DescriptionError("--places needs --core")
            core = [float(value) for value in args.core.split()]
            sizes = read_sizes(args.lef_dir, set(masters(description)) | {SITE})
            for place in places(description, sizes, core):
                print("%s %s %s %s %s" % (tcl_word(place["instance"]), place["master"], repr(place["x"]),
                                          repr(place["y"]), place["orientation"]))
    except DescriptionError as error:
        sys.exit("columns.py: %s" % error)
    return 0


if __name__ == "__main__":
    sys.exit(main())
