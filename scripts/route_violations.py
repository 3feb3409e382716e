#!/usr/bin/env python3
"""The router's violations by place: at each macro column's pin face, over the macros, and elsewhere."""

import argparse
import collections
import os
import re
import sys

from check_floorplan import column_description, read_def

VIOLATION = re.compile(r"violation type:\s*(.+)")
BOX = re.compile(r"bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*on Layer\s*(\S+)")


def read_violations(path):
    violations = []
    kind = None
    with open(path) as report:
        for line in report:
            found = VIOLATION.search(line)
            if found:
                kind = found.group(1).strip()
                continue
            found = BOX.search(line)
            if found and kind:
                x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
                violations.append({"kind": kind, "layer": found.group(5), "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
                kind = None
    return violations


def regions(design, description, sizes, band):
    """Named boxes, most particular first: each column's pin face band, then the macros themselves."""
    faces = []
    bodies = []
    labels = {}
    for column in description["columns"]:
        for macro in column["macros"]:
            labels[description["prefix"] + macro] = column.get("label", column["name"])
    for name, component in design["components"].items():
        plain = name.replace("\\", "")
        if plain not in labels:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width, y0 + height
        label = labels[plain]
        if component["orient"] == "FN":
            faces.append(("%s face" % label, (x1, y0 - 2.0, x1 + band, y1 + 2.0)))
        else:
            faces.append(("%s face" % label, (x0 - band, y0 - 2.0, x0, y1 + 2.0)))
        bodies.append(("over %s" % label, (x0, y0, x1, y1)))
    # Tails first: their faces lie inside the bands of the banks they face.
    faces.sort(key=lambda item: "tail" not in item[0])
    return faces + bodies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("report", help="the router's violation report")
    parser.add_argument("--columns", required=True, help="the design's column description")
    parser.add_argument("--band", type=float, default=12.0, help="depth of a pin face's band, um")
    args = parser.parse_args()

    for path in (args.def_file, args.report, args.columns):
        if not os.path.isfile(path):
            print("route_violations: FAIL, no file %s" % path)
            return 1
    try:
        description = column_description.load(args.columns)
        sizes = column_description.read_sizes(column_description.default_lef_dir(),
                                              set(column_description.masters(description)))
    except column_description.DescriptionError as error:
        print("route_violations: FAIL, %s" % error)
        return 1
    design = read_def(args.def_file)
    boxes = regions(design, description, sizes, args.band)
    violations = read_violations(args.report)

    counts = collections.Counter()
    layers = collections.defaultdict(collections.Counter)
    kinds = collections.defaultdict(collections.Counter)
    for violation in violations:
        place = next((name for name, (x0, y0, x1, y1) in boxes
                      if x0 <= violation["x"] <= x1 and y0 <= violation["y"] <= y1), "elsewhere")
        counts[place] += 1
        layers[place][violation["layer"]] += 1
        kinds[place][violation["kind"]] += 1

    print("route_violations: %d violations in %s, pin face bands %.0f um deep" % (len(violations), args.report, args.band))
    for place, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("  %-22s %6d  layers %s; %s" % (place, count,
                                              " ".join("%s %d" % item for item in sorted(layers[place].items())),
                                              ", ".join("%s %d" % item for item in kinds[place].most_common(4))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
