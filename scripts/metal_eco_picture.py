"""Picture of a metal-only change: the used spares and the wiring of the edited nets, from the final DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lefs, statements
from spare_report import default_lefs, is_standard_cell, read_spares

# Wire colours by layer
LAYER_COLOURS = {"M1": 0x9C755F, "M2": 0x4E79A7, "M3": 0x59A14F, "M4": 0xF28E2B, "M5": 0xB07AA1}
MACRO_HEIGHT = 5.0
MARK = 3.0
USED_MARK = 6.0
WIRE_WIDTH = 0.8
TEXT_HEIGHT = 5.0


def fail(message):
    print("metal_eco_picture: " + message, file=sys.stderr)
    sys.exit(1)


def wire_segments(text, names, units):
    """Straight segments of each named net's routing as (layer, x1, y1, x2, y2) in um."""
    segments = []
    found = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        if name not in names:
            continue
        found.add(name)
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", statement):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None and (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
    return segments, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="edited nets, one name a line")
    parser.add_argument("--used", required=True, help="used spare cells, one name a line")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    masters = read_lefs(default_lefs())
    design = read_def(args.def_path)
    components = design["components"]
    islands, problems = read_spares(design)
    if problems:
        fail("; ".join(problems[:5]))
    names = {line.strip() for line in open(args.nets) if line.strip()}
    used = {line.strip() for line in open(args.used) if line.strip()}
    missing = sorted(cell for cell in used if cell not in components)
    if missing:
        fail("used spares not in the layout: " + " ".join(missing))

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    segments, found = wire_segments(text, names, units)
    if found != names:
        fail("edited nets not in the layout: " + " ".join(sorted(names - found)[:10]))
    if not segments:
        fail("the edited nets have no wiring")

    drawing = db.Layout()
    drawing.dbu = 0.001
    sheet = drawing.create_cell("metal_eco")
    layer_of = {}

    def layer(key):
        if key not in layer_of:
            layer_of[key] = drawing.layer(len(layer_of) + 1, 0)
        return layer_of[key]

    die = db.DBox(*design["die"])
    sheet.shapes(layer("die")).insert(die)
    for component in components.values():
        master = masters.get(component["master"])
        if master is not None and master["height"] > MACRO_HEIGHT and component["x"] is not None:
            sheet.shapes(layer("macro")).insert(db.DBox(component["x"], component["y"], component["x"] + master["width"],
                                                        component["y"] + master["height"]))

    # Spares, the used ones larger
    for cells in islands.values():
        for cell in cells.values():
            component = components[cell]
            size = USED_MARK if cell in used else MARK
            key = "used" if cell in used else "spare"
            centre = db.DPoint(component["x"], component["y"])
            sheet.shapes(layer(key)).insert(db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2))

    # Wires of the edited nets
    for metal, x1, y1, x2, y2 in segments:
        if metal not in LAYER_COLOURS:
            fail("edited wiring on %s" % metal)
        path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], WIRE_WIDTH)
        sheet.shapes(layer(metal)).insert(path)

    # Legend under the die
    generator = db.TextGenerator.default_generator()
    keys = ["used", "spare"] + sorted({segment[0] for segment in segments})
    labels = {"used": "used", "spare": "spare"}
    top = die.bottom - 2 * TEXT_HEIGHT
    step = die.width() / len(keys)
    for index, key in enumerate(keys):
        x = die.left + index * step
        sheet.shapes(layer(key)).insert(db.DBox(x, top - TEXT_HEIGHT, x + TEXT_HEIGHT, top))
        label = generator.text(labels.get(key, key), drawing.dbu, TEXT_HEIGHT)
        label.move(db.DVector(x + 1.6 * TEXT_HEIGHT, top - TEXT_HEIGHT).to_itype(drawing.dbu))
        sheet.shapes(layer("label")).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    styles = [
        ("die", 0xFFFFFF, 0x202020, 2, 1),
        ("macro", 0xD0D0D0, 0x606060, 1, 0),
        ("spare", 0xC8C8C8, 0x909090, 1, 0),
        ("used", 0xE15759, 0x000000, 1, 0),
        ("label", 0x202020, 0x202020, 0, 0),
    ]
    styles += [(metal, colour, colour, 0, 0) for metal, colour in LAYER_COLOURS.items()]
    for key, fill, frame, width, dither in styles:
        if key not in layer_of:
            continue
        info = drawing.get_info(layer(key))
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    extent = db.DBox(die.left, top - 2 * TEXT_HEIGHT, die.right, die.top).enlarged(3.0, 3.0)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, extent, False)
    print("metal_eco_picture: %d used spares, %d edited nets, %d wire segments, wrote %s (%d x %d)"
          % (len(used), len(found), len(segments), args.image, args.width, height))


main()
