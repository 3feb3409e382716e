"""Floorplan with the spare islands coloured by unit, from a placed or final DEF."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

from check_floorplan import column_description, read_def, read_lefs
from spare_report import default_lefs, is_standard_cell, island_centres, read_spares

# Unit colours of the floorplan picture, with the output apart from the blend
COLOURS = {
    "tile_in": 0xF28E2B,
    "config": 0xB07AA1,
    "transpose": 0xE15759,
    "rotbuf": 0xEDC948,
    "sequencer": 0x9C755F,
    "vfilter": 0x4E79A7,
    "hfilter": 0x59A14F,
    "layer_fifo": 0x76B7B2,
    "blend": 0xFF9DA7,
    "out": 0x3B3B98,
}
SHADES = ((0.15, 0xF0F0F0), (0.45, 0xE0E0E0), (0.75, 0xCDCDCD))
BIN = 2.16
MARK = 5.0
MACRO_HEIGHT = 5.0
TEXT_HEIGHT = 7.0
LEGEND_ROWS = 5


def fail(message):
    print("spare_picture: " + message, file=sys.stderr)
    sys.exit(1)


def read_core(path):
    """Box of the standard-cell rows, each as tall as the pitch of the rows."""
    units = 1000.0
    rows = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                rows.append((x, y, x + int(words[7]) * float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                break
    if len(rows) < 2:
        return db.DBox()
    heights = sorted({round(y, 4) for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return db.DBox(min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--columns", required=True, help="the design's column description, for its units")
    args = parser.parse_args()
    try:
        description = column_description.load(args.columns)
    except column_description.DescriptionError as error:
        fail(str(error))
    units = [unit["name"] for unit in description["units"]]
    macro_count = sum(len(column["macros"]) for column in description["columns"])

    lefs = default_lefs()
    if not lefs:
        fail("no LEF files found")
    masters = read_lefs(lefs)
    design = read_def(args.def_path)
    components = design["components"]
    islands, problems = read_spares(design, units)
    if problems:
        fail("; ".join(problems[:5]))
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters
                      and not c["master"].startswith(("FILLER", "DECAP"))})
    if unknown:
        fail("no LEF for " + " ".join(unknown))

    die = db.DBox(*design["die"])
    spare_cells = {cell for cells in islands.values() for cell in cells.values()}
    macros = []
    cells = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        box = db.DBox(component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        if master["height"] > MACRO_HEIGHT:
            macros.append(box)
        elif is_standard_cell(component["master"]) and name not in spare_cells:
            cells.append(box)
    if len(macros) != macro_count:
        fail("%d macros, %d expected" % (len(macros), macro_count))
    core = read_core(args.def_path)
    if core.empty():
        fail("no rows in " + args.def_path)

    # Cell area by bin, as a share of the bin
    columns = int(numpy.ceil(die.width() / BIN))
    rows = int(numpy.ceil(die.height() / BIN))
    density = numpy.zeros((rows, columns))
    for box in cells:
        centre = box.center()
        row = min(int((centre.y - die.bottom) / BIN), rows - 1)
        column = min(int((centre.x - die.left) / BIN), columns - 1)
        density[row, column] += box.width() * box.height()
    density /= BIN * BIN

    drawing = db.Layout()
    drawing.dbu = 0.001
    sheet = drawing.create_cell("spares")
    layer_of = {}

    def layer(key):
        if key not in layer_of:
            layer_of[key] = drawing.layer(len(layer_of) + 1, 0)
        return layer_of[key]

    # Density shading
    for level, (low, _) in enumerate(SHADES):
        high = SHADES[level + 1][0] if level + 1 < len(SHADES) else numpy.inf
        region = db.Region()
        for row, column in zip(*numpy.nonzero((density >= low) & (density < high))):
            box = db.DBox(die.left + column * BIN, die.bottom + row * BIN,
                          die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN)
            region.insert(box.to_itype(drawing.dbu))
        sheet.shapes(layer("shade%d" % level)).insert(region.merged())

    sheet.shapes(layer("die")).insert(die)
    sheet.shapes(layer("core")).insert(core)
    for box in macros:
        sheet.shapes(layer("macro")).insert(box)

    # Islands
    keys = sorted(islands)
    half = MARK / 2
    for key, centre in zip(keys, island_centres(islands, design, masters)):
        sheet.shapes(layer(key[0])).insert(db.DBox(centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half))

    # Legend under the die, in two columns
    generator = db.TextGenerator.default_generator()
    counts = {unit: sum(1 for key in keys if key[0] == unit) for unit in units}
    pitch = TEXT_HEIGHT * 1.6
    top = die.bottom - 2 * TEXT_HEIGHT
    for index, unit in enumerate(units):
        x = die.left + (index // LEGEND_ROWS) * die.width() / 2
        y = top - (index % LEGEND_ROWS) * pitch
        sheet.shapes(layer(unit)).insert(db.DBox(x, y - TEXT_HEIGHT, x + TEXT_HEIGHT, y))
        text = generator.text("%s %d" % (unit.replace("_", " "), counts[unit]), drawing.dbu, TEXT_HEIGHT)
        text.move(db.DVector(x + 1.6 * TEXT_HEIGHT, y - TEXT_HEIGHT).to_itype(drawing.dbu))
        sheet.shapes(layer("label")).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    styles = [("shade%d" % level, colour, colour, 0, 0) for level, (_, colour) in enumerate(SHADES)]
    styles += [
        ("die", 0xFFFFFF, 0x202020, 2, 1),
        ("core", 0xFFFFFF, 0x808080, 1, 1),
        ("macro", 0xB4B4B4, 0x404040, 1, 0),
        ("label", 0x202020, 0x202020, 0, 0),
    ]
    styles += [(unit, COLOURS[unit], 0x000000, 1, 0) for unit in units]
    for key, fill, frame, width, dither in styles:
        info = drawing.get_info(layer(key))
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    extent = db.DBox(die.left, top - LEGEND_ROWS * pitch, die.right, die.top).enlarged(3.0, 3.0)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, extent, False)
    print("spare_picture: %d islands, %d cells, wrote %s (%d x %d)" % (len(keys), len(cells), args.image, args.width, height))


main()
