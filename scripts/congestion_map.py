"""Picture of the trial global route's congestion over the die and its macros.

klayout -zz -r scripts/congestion_map.py -rd gcells=TSV -rd def_file=DEF -rd image=PNG
"""

import csv
import os
import re

import pya

# Demand over capacity of the busier direction in each gcell, by band: lower bound and colour. Over a
# macro its obstructed layers are left out, as their blocked tracks count as demand.
BANDS = [
    (0.0, 0x10204a),
    (0.5, 0x1f5fbf),
    (0.7, 0x2fa84f),
    (0.85, 0xe8d220),
    (1.0, 0xf07d1a),
    (1.2, 0xd7191c),
]
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def macro_views(names):
    views = {}
    for name in names:
        text = open(os.path.join(LEF_DIR, name + ".lef")).read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        obstructions = re.search(r"\bOBS\b(.*?)\bEND\b", text, re.S).group(1)
        views[name] = (float(width), float(height), set(re.findall(r"LAYER\s+(\w+)", obstructions)))
    return views


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(fakeram\w+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text):
        macros.append((master, float(x) / units, float(y) / units, orient))
    return die, macros


def main():
    die, macros = read_def(def_file)
    views = macro_views({master for master, _, _, _ in macros})
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    band_layers = [layout.layer(band, 0) for band in range(len(BANDS))]

    top.shapes(outline).insert(pya.DBox(die[0], die[1], die[2], die[3]))
    footprints = []
    for master, x, y, orient in macros:
        width, height, obstructed = views[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))
        footprints.append((x, y, x + width, y + height, obstructed))

    worst = 0.0
    with open(gcells) as table:
        reader = csv.reader(table, delimiter="\t")
        columns = next(reader)
        layers = [(name.split("_")[0], name.split("_")[1], index)
                  for index, name in enumerate(columns) if name.endswith("_usage")]
        for row in reader:
            x, y, w, h = (float(v) for v in row[:4])
            centre = (x + w / 2, y + h / 2)
            blocked = set()
            for x0, y0, x1, y1, obstructed in footprints:
                if x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1:
                    blocked |= obstructed
            sums = {}
            for layer, direction, index in layers:
                if layer in blocked:
                    continue
                usage, capacity = sums.get(direction, (0.0, 0.0))
                sums[direction] = (usage + float(row[index]), capacity + float(row[index + 1]))
            ratio = max((u / c for u, c in sums.values() if c > 0), default=0.0)
            worst = max(worst, ratio)
            band = max(i for i, (low, _) in enumerate(BANDS) if ratio >= low)
            top.shapes(band_layers[band]).insert(pya.DBox(x, y, x + w, y + h))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for band, (_, colour) in enumerate(BANDS):
        props = pya.LayerPropertiesNode()
        props.source = "%d/0@%d" % (band, index + 1)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    for source, colour in (("101/0", 0xffffff), ("100/0", 0x000000)):
        props = pya.LayerPropertiesNode()
        props.source = "%s@%d" % (source, index + 1)
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(image, 720, int(720 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
    print("congestion_map.py: worst gcell at %.0f%% of its capacity, %s" % (100 * worst, image))


main()
