#!/usr/bin/env python3
"""Figures of a final layout against the specification's targets."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Report, check_pins, column_description, read_config, read_def, read_lefs, statements

# The core was sized for 56% in the final layout, and within one point of that counts as met.
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
SLVT_SHARE = 0.28
ASPECT_TOLERANCE = 0.01      # share of the aspect
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_USES = {"POWER", "GROUND"}
STANDARD_CELL = r"_ASAP7_75t_(L|R|SL)$"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Words of a route that name neither a layer nor a via, and how many words follow each
ROUTE_WORDS = {"NEW": 0, "ROUTED": 0, "FIXED": 0, "COVER": 0, "NOSHIELD": 0, "VIRTUAL": 0, "RECT": 0,
               "POLYGON": 0, "VIA": 0, "MASK": 1, "STYLE": 1, "TAPER": 0, "TAPERRULE": 1, "SHAPE": 1, "SHIELD": 1,
               "N": 0, "S": 0, "E": 0, "W": 0, "FN": 0, "FS": 0, "FE": 0, "FW": 0}
ROUTE_PARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "SHAPE", "MASK", "RECT", "POLYGON", "VIA"}


def read_tech(path):
    """Routing layers and the metal layers of each via of a technology LEF."""
    layers = set()
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            layers.add(layer)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    return layers, vias


def read_routes(path, routing_layers, tech_vias):
    """Layers that each net of NETS and SPECIALNETS is routed on, the nets' USE, and words that were not read."""
    text = open(path).read()
    vias = {name: layers & routing_layers for name, layers in tech_vias.items()}
    for statement in statements(text, "VIAS"):
        layers = re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        layers = set(layers[0]) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
        vias[statement.split()[1]] = layers & routing_layers
    nets = {}
    unread = set()
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(text, section):
            name = statement.split()[1]
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            layers = set()
            for part in statement.split("+")[1:]:
                words = part.split()
                if not words or words[0] not in ROUTE_PARTS:
                    continue
                skip = ROUTE_WORDS.get(words[0], 0)
                for word in words[1:]:
                    if skip:
                        skip -= 1
                    elif word in routing_layers:
                        layers.add(word)
                    elif word in vias:
                        layers |= vias[word]
                    elif word in ROUTE_WORDS:
                        skip = ROUTE_WORDS[word]
                    elif word not in ("(", ")", "*") and not re.fullmatch(r"-?\d+", word):
                        unread.add(word)
            nets[(section, name)] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}
    return nets, unread


def utilization(design, masters, core):
    """Share of the core under cells, taps, buffers, tree and macros, the area of the standard cells besides
    the taps, and masters without a LEF."""
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    cells = 0.0
    missing = set()
    for component in design["components"].values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        used += master["width"] * master["height"]
        if not component["master"].startswith(("TAPCELL", "fakeram")):
            cells += master["width"] * master["height"]
    return used / core_area, core_area, cells, missing


def check_utilization(report, design, masters, core):
    share, core_area, cells, missing = utilization(design, masters, core)
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    report.check("utilization", not missing and low <= share <= high,
                 "%.2f%% of the %.0f um2 core (cells, taps, buffers, tree and macros; target %.0f%%, %.0f to %.0f%%), "
                 "standard cells besides the taps %.1f um2%s"
                 % (100 * share, core_area, 100 * UTILIZATION, 100 * low, 100 * high, cells,
                    ", no LEF for " + " ".join(sorted(missing)) if missing else ""))


def check_vt(report, design, masters):
    cells = [c["master"] for c in design["components"].values()
             if re.search(STANDARD_CELL, c["master"]) and not c["master"].startswith(PHYSICAL)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check("SLVT share", cells and share <= SLVT_SHARE,
                 "%d of %d logic cells, %.1f%% (at most %.0f%%; taps, fill and decap not counted)"
                 % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE))


def check_outline(report, design, settings, aspects):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    low, high = aspects
    target = "%.1f" % low if low == high else "%.1f to %.1f" % (low, high)
    report.check("outline", low * (1 - ASPECT_TOLERANCE) <= aspect <= high * (1 + ASPECT_TOLERANCE),
                 "%.2f x %.2f um, height over width %.3f (target %s within %.0f%%)"
                 % (width, height, aspect, target, 100 * ASPECT_TOLERANCE))
    # The core comes from the settings, so they must be those of this layout.
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    same = len(planned) == 4 and all(abs(a - b) < 0.01 for a, b in zip(die, planned))
    report.check("settings", same, "the DEF's die is the DIE_AREA of the settings" if same
                 else "the DEF's die %s is not the DIE_AREA %s of the settings" % (die, planned))


def check_routing(report, nets, unread):
    report.check("route words", not unread,
                 "every word of the routes read" if not unread
                 else "not read: %s" % " ".join(sorted(unread)[:8]))
    signal = {name: net for name, net in nets.items() if net["use"] not in SUPPLY_USES}
    routed = [net for net in signal.values() if net["layers"]]
    high = sorted(name for (_, name), net in signal.items() if net["layers"] - SIGNAL_LAYERS)
    used = set().union(*(net["layers"] for net in routed)) if routed else set()
    if not routed:
        report.check("signal layers", False, "no routed signal net in this DEF")
    else:
        report.check("signal layers", not high,
                     "%d routed signal nets on %s" % (len(routed), " ".join(sorted(used))) if not high
                     else "%d signal nets above M7, such as %s" % (len(high), " ".join(high[:5])))
    supply = {name: net for name, net in nets.items() if net["use"] in SUPPLY_USES}
    supply_layers = set().union(*(net["layers"] for net in supply.values())) if supply else set()
    report.check("supply layers", bool(supply_layers),
                 "%s on %s" % (" ".join(sorted(name for _, name in supply)), " ".join(sorted(supply_layers)))
                 if supply_layers else "no routed supply net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--tech-lef", help="technology LEF (default: the ASAP7 platform's)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [p for p in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in os.path.basename(p)]
    tech = args.tech_lef or next(iter(glob.glob(os.path.join(platform, "*tech*.lef"))), None)
    if not lefs or not tech:
        print("FAIL: no LEF files found")
        return 1
    masters = read_lefs(lefs)
    routing_layers, tech_vias = read_tech(tech)
    settings = read_config(args.config, ["DIE_AREA", "CORE_AREA", "DPP_COLUMNS"])
    try:
        aspects = column_description.load(settings["DPP_COLUMNS"])["targets"]["aspect"]
    except column_description.DescriptionError as error:
        print("FAIL columns: %s" % error)
        return 1
    design = read_def(args.def_file)
    nets, unread = read_routes(args.def_file, routing_layers, tech_vias)

    report = Report()
    core = [float(v) for v in settings["CORE_AREA"].split()]
    check_utilization(report, design, masters, core)
    check_vt(report, design, masters)
    check_outline(report, design, settings, aspects)
    check_pins(report, design)
    check_routing(report, nets, unread)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
