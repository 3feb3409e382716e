#!/usr/bin/env python3
"""Spare islands of a layout by unit and kind, their area, and how far the logic is from them."""

import argparse
import collections
import glob
import os
import re
import sys

import numpy

from check_floorplan import column_description, read_config, read_def, read_lefs
from layout_report import PHYSICAL, STANDARD_CELL, utilization

ROLES = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx3_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
KINDS = list(dict.fromkeys(re.sub(r"_\d$", "", role) for role in ROLES))
REACH_AIM = 30.0


def kind_of(role):
    return re.sub(r"_\d$", "", role)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [path for path in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in os.path.basename(path)]


def is_standard_cell(master):
    return re.search(STANDARD_CELL, master) is not None and not master.startswith(PHYSICAL)


def read_spares(design, units):
    """Islands as {(unit, number): {role: cell}}, and what is wrong with them."""
    spare = re.compile(r"^spare_(%s)_(\d+)_(\w+)$" % "|".join(units))
    islands = collections.defaultdict(dict)
    problems = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = spare.match(name)
        role = match.group(3) if match else None
        if role not in ROLES:
            problems.append("%s is named like a spare but has no known unit and role" % name)
            continue
        if component["master"] != ROLES[role]:
            problems.append("%s is a %s, not %s" % (name, component["master"], ROLES[role]))
        if component["x"] is None:
            problems.append("%s is not placed" % name)
            continue
        islands[(match.group(1), int(match.group(2)))][role] = name
    if not islands and not problems:
        problems.append("no spare cells (spare_<unit>_<n>_<role>) in the layout")
    for (unit, number), cells in sorted(islands.items()):
        missing = [role for role in ROLES if role not in cells]
        if missing:
            problems.append("spare_%s_%d lacks %s" % (unit, number, " ".join(missing)))
    if islands:
        bare = [unit for unit in units if not any(key[0] == unit for key in islands)]
        if bare:
            problems.append("no island in the region of %s" % " ".join(bare))
    return islands, problems


def cell_box(component, masters):
    master = masters[component["master"]]
    return component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"]


def island_centres(islands, design, masters):
    """Centre of the bounding box of each island's cells, in the order of sorted island keys."""
    centres = []
    for key in sorted(islands):
        boxes = [cell_box(design["components"][cell], masters) for cell in islands[key].values()]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    return numpy.array(centres)


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("config", help="the flow's config.mk, for the core")
    parser.add_argument("--out", default="build/spare_report", help="folder of the TSV tables")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--used", help="spare cells that a metal change has taken, one name a line")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    if not lefs:
        print("FAIL: no LEF files found")
        return 1
    masters = read_lefs(lefs)
    settings = read_config(args.config, ["DIE_AREA", "CORE_AREA", "DPP_COLUMNS"])
    try:
        description = column_description.load(settings["DPP_COLUMNS"])
    except column_description.DescriptionError as error:
        print("FAIL: %s" % error)
        return 1
    # Each unit's own flops, from which its region is found, by the instance name under the design's prefix
    unit_prefixes = {unit["name"]: description["prefix"] + unit["instance"] + "." for unit in description["units"]}
    units = list(unit_prefixes)
    design = read_def(args.def_file)
    components = design["components"]

    # The core comes from the settings, so they must be those of this layout.
    planned = [float(value) for value in settings["DIE_AREA"].split()]
    if len(planned) != 4 or any(abs(a - b) >= 0.01 for a, b in zip(design["die"], planned)):
        print("FAIL: the DEF's die %s is not the DIE_AREA %s of the settings" % (design["die"], planned))
        return 1
    core = [float(value) for value in settings["CORE_AREA"].split()]

    islands, problems = read_spares(design, units)
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters
                      and not c["master"].startswith(("FILLER", "DECAP"))})
    if unknown:
        problems.append("no LEF for %s" % " ".join(unknown))
    if problems:
        for problem in problems[:20]:
            print("FAIL: " + problem)
        noun = "problem" if len(problems) == 1 else "problems"
        print("FAIL: %s: %d %s with the spares" % (args.def_file, len(problems), noun))
        return 1

    spare_cells = {cell: key for key, cells in islands.items() for cell in cells.values()}
    used = []
    if args.used:
        with open(args.used) as listing:
            used = [line.strip() for line in listing if line.strip()]
        strangers = [name for name in used if name not in spare_cells]
        if strangers or len(set(used)) != len(used):
            for name in strangers:
                print("FAIL: %s is listed as used but is no spare cell of the layout" % name)
            print("FAIL: %s: %d names of the used list are no spares or repeat" % (args.used, len(strangers) or 1))
            return 1
    standard = [name for name, c in components.items() if c["x"] is not None and is_standard_cell(c["master"])]

    def area(name):
        master = masters[components[name]["master"]]
        return master["width"] * master["height"]

    # Islands and cells by unit and kind
    registers = collections.Counter()
    for name in standard:
        if components[name]["master"].startswith(("SDF", "DFF")):
            for unit, prefix in unit_prefixes.items():
                if name.startswith(prefix):
                    registers[unit] += 1
                    break
    rows = []
    totals = collections.Counter()
    for unit in units:
        keys = [key for key in islands if key[0] == unit]
        kinds = collections.Counter(kind_of(role) for key in keys for role in islands[key])
        cells = sum(kinds.values())
        cell_area = sum(area(islands[key][role]) for key in keys for role in islands[key])
        rows.append([unit, len(keys)] + [kinds[kind] for kind in KINDS] + [cells, "%.2f" % cell_area, registers[unit]])
        totals.update({"islands": len(keys), "cells": cells, "area": cell_area, "registers": registers[unit]})
        totals.update(kinds)
    rows.append(["total", totals["islands"]] + [totals[kind] for kind in KINDS]
                + [totals["cells"], "%.2f" % totals["area"], totals["registers"]])
    header = ["unit", "islands"] + KINDS + ["spare_cells", "spare_area_um2", "registers"]

    # Shares of the cells and the core
    spare_count = len(spare_cells)
    spare_area = sum(area(name) for name in spare_cells)
    standard_area = sum(area(name) for name in standard)
    share, core_area, _, _ = utilization(design, masters, core)
    share_without = share - spare_area / core_area

    # Distance to the nearest island
    centres = island_centres(islands, design, masters)
    logic = [name for name in standard if name not in spare_cells]
    points = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                          for box in (cell_box(components[name], masters) for name in logic)])
    distances = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), dtype=int)
    for index, centre in enumerate(centres):
        reach = numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1])
        closer = reach < distances
        distances[closer] = reach[closer]
        nearest[closer] = index
    farthest = int(numpy.argmax(distances))
    far_cell = logic[farthest].replace("\\", "")
    keys = sorted(islands)
    far_island = "spare_%s_%d" % keys[nearest[farthest]]
    percentile = float(numpy.percentile(distances, 95))
    beyond = int(numpy.count_nonzero(distances >= REACH_AIM))

    # Tables
    print("spare_report: %s" % args.def_file)
    print()
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        if row[0] == "total":
            print("  ".join("-" * width for width in widths))
        print("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))
    print()
    print("registers: the unit's own flops (%su_<unit>.*), from which its region is found" % description["prefix"])
    print()
    summary = [
        ("islands", len(islands), ""),
        ("spare_cells", spare_count, ""),
        ("standard_cells", len(standard), "placed cells of the kit's L, R and SL libraries, spares included; "
                                          "taps, fill and decap not counted"),
        ("spare_cell_share_pct", "%.2f" % (100 * spare_count / len(standard)), ""),
        ("spare_area_um2", "%.2f" % spare_area, ""),
        ("standard_area_um2", "%.2f" % standard_area, "same cells as standard_cells"),
        ("spare_area_share_pct", "%.2f" % (100 * spare_area / standard_area), ""),
        ("core_area_um2", "%.1f" % core_area, "CORE_AREA of the settings"),
        ("utilization_pct", "%.2f" % (100 * share), "cells, taps, buffers, tree and macros over the core, "
                                                    "as make layout-report, spares included"),
        ("utilization_without_spares_pct", "%.2f" % (100 * share_without), ""),
        ("reach_cells", len(logic), "standard cells above less the spares"),
        ("reach_max_um", "%.2f" % distances[farthest], "centre of a cell to the centre of the nearest island"),
        ("reach_max_cell", far_cell, ""),
        ("reach_max_place_um", "%.2f %.2f" % tuple(points[farthest]), "centre of that cell"),
        ("reach_max_island", far_island, ""),
        ("reach_p95_um", "%.2f" % percentile, ""),
        ("reach_aim_um", "%.0f" % REACH_AIM, "the largest reach should be under it"),
        ("reach_beyond_aim_cells", beyond, ""),
    ]
    print("%d islands, %d spare cells: %.2f%% of %d standard cells (taps, fill and decap not counted)"
          % (len(islands), spare_count, 100 * spare_count / len(standard), len(standard)))
    print("spare area %.2f um2: %.2f%% of %.2f um2 of standard cells"
          % (spare_area, 100 * spare_area / standard_area, standard_area))
    print("utilization %.2f%% with the spares, %.2f%% without (cells, taps, buffers, tree and macros over the "
          "%.0f um2 core)" % (100 * share, 100 * share_without, core_area))
    print("reach over %d standard cells (taps, fill, decap and the spares not counted), cell centre to island centre:"
          % len(logic))
    print("  largest %.2f um, %s (%s) at (%.2f, %.2f) from %s; 95th percentile %.2f um; aim under %.0f um, %s"
          % (distances[farthest], far_cell, components[logic[farthest]]["master"], points[farthest][0],
             points[farthest][1], far_island, percentile, REACH_AIM,
             "met" if distances[farthest] < REACH_AIM else "not met"))
    print("  %d cells (%.2f%%) at %.0f um or more" % (beyond, 100 * beyond / len(logic), REACH_AIM))

    # Used and remaining cells of each island that a metal change has taken from
    used_rows = []
    if args.used:
        taken = collections.defaultdict(list)
        for name in used:
            taken[spare_cells[name]].append(name)
        print()
        print("used by the metal change: %d cells in %d islands, %d spare cells left"
              % (len(used), len(taken), spare_count - len(used)))
        for key in sorted(taken):
            roles = {role for role, cell in islands[key].items() if cell in taken[key]}
            left = collections.Counter(kind_of(role) for role in islands[key] if role not in roles)
            used_kinds = collections.Counter(kind_of(role) for role in roles)
            used_text = " ".join("%s %d" % (kind, used_kinds[kind]) for kind in KINDS if used_kinds[kind])
            left_text = " ".join("%s %d" % (kind, left[kind]) for kind in KINDS if left[kind])
            print("  spare_%s_%d: used %s; left %s" % (key[0], key[1], used_text, left_text))
            used_rows.append(["spare_%s_%d" % key, used_text, left_text])
        summary.append(("spare_cells_used", len(used), "taken by the metal change"))
        summary.append(("spare_cells_left", spare_count - len(used), ""))

    os.makedirs(args.out, exist_ok=True)
    if args.used:
        write_table(os.path.join(args.out, "used.tsv"), ["island", "used", "left"], used_rows)
    write_table(os.path.join(args.out, "units.tsv"), header, rows)
    write_table(os.path.join(args.out, "summary.tsv"), ["figure", "value", "note"], summary)
    write_table(os.path.join(args.out, "islands.tsv"), ["island", "unit", "x_um", "y_um"],
                [["spare_%s_%d" % key, key[0], "%.2f" % centre[0], "%.2f" % centre[1]]
                 for key, centre in zip(keys, centres)])
    print("tables in %s: units.tsv, summary.tsv, islands.tsv" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
