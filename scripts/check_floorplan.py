#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the design's floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import columns as column_description  # noqa: E402

# Targets of the floorplan, besides those of the column description (aspect, placed utilization and the
# free height above and below each full column). The outline is sized for 56% in the final layout, but
# CI stops at placement, so the placed band sits below 56% by what the tree and its hold repair add: 1.3
# points in dpp (54.6% placed, 55.9% after a trial tree at HTAPS 6) and 0.6 in dpp1088 (55.4% placed,
# 56.0% final in its first full pass). Either band ends within a point of 56%.
ASPECT_TOLERANCE = 0.01      # share of the aspect
PLACE_TOLERANCE = 0.001      # macros stand where the description puts them
HALO = 2.0                   # keep-out round the macros, on sides that face cells
PIN_SIDES = [                # port pattern, edge, layers
    (r"(tile|status)_", "west", {"M4", "M6"}),
    (r"(base|out)_", "east", {"M4", "M6"}),
    (r"(clk|rst_n|scan_)", "south", {"M5", "M7"}),
]
CLOCK_FROM_MIDDLE = 2.0      # clk within this of the south edge's middle
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CHAINS = 8
SETTINGS = ["DIE_AREA", "CORE_AREA", "DPP_COLUMNS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
DEF_ORIENTATION = {"R0": "N", "MY": "FN"}
UPRIGHT = {"N", "FN"}        # R0 and MY


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for s in statements(text, "COMPONENTS"):
        fields = s.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", s)
        components[fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\w+)", s)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)
        net = re.search(r"\+\s*NET\s+(\S+)", s)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", s)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else None,
            "special": "USE POWER" in s or "USE GROUND" in s,
        }
    nets = {}
    wire_layers = set()
    for s in statements(text, "NETS"):
        name = s.split()[1]
        head = s.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", s):
            wire_layers.add(layer)
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wire_layers": wire_layers}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "pins": {}, "block": False}
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_config(path, names):
    # The outline is derived when make reads the settings, so make is asked for the values.
    query = "".join("$(info %s=$(%s))\n" % (name, name) for name in names) + "settings: ;\n"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "settings"],
                                input=query, capture_output=True, text=True, env=environment)
    except OSError as error:
        sys.exit("FAIL settings: make cannot run (%s)" % error)
    if result.returncode != 0:
        sys.exit("FAIL settings: make cannot read %s\n%s" % (path, result.stderr.rstrip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name)]
    if missing:
        sys.exit("FAIL settings: %s sets no %s" % (path, " ".join(missing)))
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(report, design, settings, targets):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    low, high = targets["aspect"]
    target = "%.1f" % low if low == high else "%.1f to %.1f" % (low, high)
    report.check("aspect", low * (1 - ASPECT_TOLERANCE) <= aspect <= high * (1 + ASPECT_TOLERANCE),
                 "core %.2f x %.2f um, height over width %.3f (target %s within %.0f%%)"
                 % (width, height, aspect, target, 100 * ASPECT_TOLERANCE))
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    same = len(planned) == 4 and all(abs(a - b) < 0.001 for a, b in zip(design["die"], planned))
    report.check("die", same, "DIEAREA is the DIE_AREA %s of the settings" % settings["DIE_AREA"] if same
                 else "DIEAREA %s differs from the DIE_AREA %s of the settings"
                 % (" ".join("%g" % v for v in design["die"]), settings["DIE_AREA"]))
    return core


def check_utilization(report, design, masters, core, targets):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"]
    share = used / core_area
    low, high = targets["placed_utilization"]
    report.check("utilization", not missing and low <= share <= high,
                 "%.2f%% of the core (cells, taps and macros; band %.1f to %.1f%%)%s"
                 % (100 * share, 100 * low, 100 * high,
                    ", no LEF for " + " ".join(sorted(missing)) if missing else ""))


def check_macros(report, design, masters, core, description, lef_dir):
    macros = {name.replace("\\", ""): c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("block")}
    bad = ["%s %s" % (name, c["orient"]) for name, c in macros.items() if c["orient"] not in UPRIGHT]
    report.check("macro orientation", not bad, "all upright (R0 or MY)" if not bad else "turned: " + ", ".join(bad))
    loose = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.check("macro status", not loose, "all fixed" if not loose else "not fixed: " + ", ".join(loose))

    sizes = column_description.read_sizes(lef_dir, set(column_description.masters(description))
                                          | {column_description.SITE})
    plan = column_description.places(description, sizes, core)
    clearance = description["targets"]["column_clearance"]
    gap = description["stack_gap_pitches"] * column_description.M4_PITCH
    placed = set()
    for column in description["columns"]:
        members = [p for p in plan if p["column"] == column["name"]]
        problems = []
        for member in members:
            name = member["instance"]
            component = macros.get(name)
            placed.add(name)
            if component is None:
                problems.append("%s missing" % name)
                continue
            if component["master"] != member["master"]:
                problems.append("%s is a %s" % (name, component["master"]))
            if abs(component["x"] - member["x"]) > PLACE_TOLERANCE or abs(component["y"] - member["y"]) > PLACE_TOLERANCE:
                problems.append("%s at (%.3f, %.3f), planned (%.3f, %.3f)"
                                % (name, component["x"], component["y"], member["x"], member["y"]))
            if component["orient"] != DEF_ORIENTATION[member["orientation"]]:
                problems.append("%s %s, planned %s" % (name, component["orient"], member["orientation"]))
        height = column_description.column_height(column, sizes, gap)
        detail = ""
        if "middle_of" not in column and members:
            gap_below = members[0]["y"] - core[1]
            gap_above = core[3] - (members[0]["y"] + height)
            if min(gap_below, gap_above) < clearance:
                problems.append("%.2f um free below and %.2f above, at least %.1f"
                                % (gap_below, gap_above, clearance))
            detail = ", %.2f um free below and %.2f above" % (gap_below, gap_above)
        kinds = defaultdict(int)
        for member in members:
            kinds[member["master"]] += 1
        report.check("column %s" % column["name"], not problems,
                     "%s at x %.3f, %s, %.2f um tall%s"
                     % (" and ".join("%d x %s" % (n, m) for m, n in kinds.items()), members[0]["x"],
                        column["orientation"], height, detail) if not problems else "; ".join(problems[:4]))
    stray = sorted(set(macros) - placed)
    report.check("macros in columns", not stray, "every macro in a column" if not stray else "outside: " + ", ".join(stray))
    return macros


def check_halos(report, design, masters, macros, settings):
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings.get(key, "0"))
        report.check("setting %s" % key, value >= HALO, "%.1f um (at least %.1f)" % (value, HALO))
    boxes = [footprint(c, masters[c["master"]]) for c in macros.values()]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["x"] is None or master is None or master.get("block"):
            continue
        cell = footprint(component, master)
        for box in boxes:
            if (cell[0] < box[2] + HALO - 1e-6 and box[0] - HALO + 1e-6 < cell[2]
                    and cell[1] < box[3] + HALO - 1e-6 and box[1] - HALO + 1e-6 < cell[3]):
                intruders.append(name)
                break
    report.check("macro halos", not intruders,
                 "no cell within %.1f um of a macro" % HALO if not intruders
                 else "%d cells inside, such as %s" % (len(intruders), ", ".join(intruders[:5])))


def check_pins(report, design):
    die = design["die"]
    edges = {"west": lambda p: abs(p["x"] - die[0]) < 0.5, "east": lambda p: abs(p["x"] - die[2]) < 0.5,
             "south": lambda p: abs(p["y"] - die[1]) < 0.5, "north": lambda p: abs(p["y"] - die[3]) < 0.5}
    for pattern, edge, layers in PIN_SIDES:
        ports = {name: p for name, p in design["pins"].items() if re.match(pattern, name) and not p["special"]}
        wrong = [name for name, p in ports.items() if p["x"] is None or not edges[edge](p)]
        off_layer = [name for name, p in ports.items() if p["layer"] not in layers]
        report.check("pins %s" % pattern, ports and not wrong and not off_layer,
                     "%d on the %s edge on %s" % (len(ports), edge, "/".join(sorted(layers)))
                     if ports and not wrong and not off_layer
                     else "none" if not ports else "off the %s edge: %s; off its layers: %s"
                     % (edge, ", ".join(sorted(wrong)[:6]) or "none", ", ".join(sorted(off_layer)[:6]) or "none"))
    clock = design["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    report.check("clock pin", clock is not None and clock["x"] is not None and abs(clock["x"] - middle) <= CLOCK_FROM_MIDDLE,
                 "clk at x %.2f, middle %.2f" % (clock["x"], middle) if clock and clock["x"] is not None else "clk not placed")
    others = [name for name, p in design["pins"].items() if not p["special"]
              and not any(re.match(pattern, name) for pattern, _, _ in PIN_SIDES)]
    report.check("pins known", not others, "every port has a side" if not others else "no side for " + ", ".join(others[:6]))


def check_layers(report, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 "signals routed on %s to %s (allowed M1 to M7)" % (low, high))
    pin_layers = {p["layer"] for p in design["pins"].values() if not p["special"] and p["layer"]}
    used = pin_layers | design["wire_layers"]
    report.check("signal layers", used <= SIGNAL_LAYERS,
                 "pins and wires on %s" % " ".join(sorted(used)) if used <= SIGNAL_LAYERS
                 else "above M7: %s" % " ".join(sorted(used - SIGNAL_LAYERS)))


def check_chains(report, design, masters):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN":
                loads[net].append(("PIN", pin))
                continue
            pin_net[(comp, pin)] = net
            direction = masters.get(components.get(comp, {}).get("master"), {"pins": {}})["pins"].get(pin)
            if direction == "INPUT":
                loads[net].append((comp, pin))

    def kind(comp):
        master = components[comp]["master"]
        if re.match(r"(BUF|INV|HB|CKINV)", master):
            return "repeater"
        if master.startswith("SDFH"):
            return "scan"
        if "RESETN" in masters.get(master, {"pins": {}})["pins"]:
            return "cleared"
        return "logic"

    def output(comp):
        pins = masters[components[comp]["master"]]["pins"]
        return next((pin_net.get((comp, pin)) for pin, direction in pins.items() if direction == "OUTPUT"), None)

    def step(net):
        # What a chain net reaches: scan flops at SI, and output ports
        flops, ports = set(), set()
        front = [net]
        while front:
            current = front.pop()
            for comp, pin in loads.get(current, []):
                if comp == "PIN":
                    ports.add(pin)
                elif kind(comp) == "repeater":
                    front.append(output(comp))
                elif kind(comp) == "scan" and pin == "SI":
                    flops.add(comp)
        return flops, ports

    scan_flops = {name for name in components if kind(name) == "scan"}
    if not any(design["pins"].get("scan_in[%d]" % c) for c in range(CHAINS)):
        report.check("scan chains", False, "no scan_in ports")
        return
    seen = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        net = design["pins"]["scan_in[%d]" % chain]["net"]
        count = 0
        while True:
            follow, ports = step(net)
            if not follow:
                if "scan_out[%d]" % chain not in ports:
                    problems.append("chain %d stops after %d flops" % (chain, count))
                break
            if len(follow) > 1 or follow & seen:
                problems.append("chain %d forks or meets a flop twice after %d flops" % (chain, count))
                break
            comp = follow.pop()
            seen.add(comp)
            count += 1
            net = output(comp)
        lengths.append(count)
    if not seen:
        report.check("scan chains", True, "not stitched yet")
        return
    left_out = scan_flops - seen
    if left_out:
        problems.append("%d scan flops on no chain" % len(left_out))
    cleared = sorted(name for name in components if kind(name) == "cleared")
    if cleared:
        problems.append("%d registers with a clear pin, which have no scan twin, such as %s" % (len(cleared), cleared[0]))
    if max(lengths) - min(lengths) > 1:
        problems.append("lengths differ by %d" % (max(lengths) - min(lengths)))
    report.check("scan chains", not problems,
                 "%d chains of %s flops" % (CHAINS, " ".join(str(n) for n in lengths)) if not problems
                 else "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the ASAP7 platform's)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [p for p in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in os.path.basename(p)]
    masters = read_lefs(lefs)
    settings = read_config(args.config, SETTINGS)
    try:
        description = column_description.load(settings["DPP_COLUMNS"])
    except column_description.DescriptionError as error:
        sys.exit("FAIL columns: %s" % error)
    targets = description["targets"]
    design = read_def(args.def_file)

    report = Report()
    core = check_outline(report, design, settings, targets)
    check_utilization(report, design, masters, core, targets)
    macros = check_macros(report, design, masters, core, description, platform)
    check_halos(report, design, masters, macros, settings)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_chains(report, design, masters)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
