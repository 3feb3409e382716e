"""Floorplan picture of a placed or final DEF: macros, cells coloured by unit, pins, no wiring."""

import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import columns as column_description  # noqa: E402

# Unit colours by unit name, in data-flow order
UNIT_COLOURS = {
    "tile_in": 0xF28E2B,
    "config": 0xB07AA1,
    "transpose": 0xE15759,
    "rotbuf": 0xEDC948,
    "sequencer": 0x9C755F,
    "vfilter": 0x4E79A7,
    "hfilter": 0x59A14F,
    "layer_fifo": 0x76B7B2,
    "blend": 0xFF9DA7,
    "out": 0xFF9DA7,
}
OTHER_COLOUR = 0xB0B0B0

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")

BIN = 1.08
REACH = 3
MIN_DENSITY = 0.10
VOTE_FANOUT = 48
MACRO_HEIGHT = 5.0


def fail(message):
    print("floorplan_picture: " + message, file=sys.stderr)
    sys.exit(1)


def read_layout(def_path, lef_dir, macros):
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
    )] + [os.path.join(lef_dir, macro + ".lef") for macro in macros]
    for path in [def_path] + lefs:
        if not os.path.isfile(path):
            fail("missing input " + path)

    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_pins = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def read_nets(def_path):
    # Pin lists of every net, from the text, because the reader keeps no connectivity
    nets = []
    endpoint = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    inside = False
    members = None
    with open(def_path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                members = []
                nets.append(members)
                stripped = stripped[2:].partition(" ")[2]
            if members is None:
                continue
            head = stripped.split("+", 1)[0].split(";", 1)[0]
            members.extend(name.replace("\\", "") for name in endpoint.findall(head) if name != "PIN")
            if "+" in stripped or ";" in stripped:
                members = None
    return nets


def assign_units(names, nets, unit_names):
    unit_name = re.compile(r"^(%s)[./\\]" % "|".join(re.escape(name) for name in unit_names))
    unit_of = {}
    for name in names:
        match = unit_name.match(name)
        if match:
            unit_of[name] = unit_names[match.group(1)]

    # Buffers and flattened logic take the unit of their neighbours.
    # Wide nets (enable, broadcast, scan enable) are left out of the vote, since they reach every unit.
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [name for name in members if name in names]
        if len(members) < 2 or len(members) > VOTE_FANOUT:
            continue
        weight = 1.0 / (len(members) - 1)
        for name in members:
            if name not in unit_of:
                neighbours[name].append((members, weight))

    for _ in range(30):
        changes = {}
        for name, entries in neighbours.items():
            if name in unit_of:
                continue
            votes = collections.Counter()
            for members, weight in entries:
                for other in members:
                    unit = unit_of.get(other)
                    if unit and other != name:
                        votes[unit] += weight
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        unit_of.update(changes)
    return unit_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--columns", required=True, help="the design's column description")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        description = column_description.load(args.columns)
    except column_description.DescriptionError as error:
        fail(str(error))
    prefix = description["prefix"]
    unit_names = {prefix + unit["instance"]: unit["name"] for unit in description["units"]}
    macro_labels = {prefix + macro: column.get("label", column["name"])
                    for column in description["columns"] for macro in column["macros"]}
    layout = read_layout(args.def_path, args.lef_dir, column_description.masters(description))
    top = layout.top_cell()
    dbu = layout.dbu
    outline_layer = layout.find_layer("OUTLINE")
    if outline_layer is None:
        fail("no cell outlines in " + args.def_path)
    die = top.dbbox_per_layer(outline_layer)
    if die.empty():
        fail("no die area in " + args.def_path)

    # Instances
    cells = []
    macros = []
    for instance in top.each_inst():
        master = instance.cell
        if PHYSICAL_MASTER.match(master.name):
            continue
        name = instance.property("name")
        box = master.dbbox_per_layer(outline_layer).transformed(instance.dcplx_trans)
        if box.height() > MACRO_HEIGHT:
            macros.append((name, box))
        elif name:
            cells.append((name, box))
    print("floorplan_picture: %d cells, %d macros" % (len(cells), len(macros)))
    if not cells:
        fail("no standard cells placed in " + args.def_path)
    if len(macros) != len(macro_labels):
        fail("%d macros in %s, %d expected" % (len(macros), args.def_path, len(macro_labels)))

    names = {name for name, _ in cells}
    unit_of = assign_units(names, read_nets(args.def_path), unit_names)
    counts = collections.Counter(unit_of.get(name, "other") for name in names)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("  %-14s %6d cells" % (unit, count))

    # Cell area by bin and unit, then summed over a window so that each unit shows as one flat area
    unit_names = [unit["name"] for unit in description["units"]] + ["other"]
    index_of = {unit: index for index, unit in enumerate(unit_names)}
    columns = int(math.ceil(die.width() / BIN))
    rows = int(math.ceil(die.height() / BIN))
    area = numpy.zeros((len(unit_names), rows, columns))
    for name, box in cells:
        unit = index_of.get(unit_of.get(name), index_of["other"])
        column = min(int((box.center().x - die.left) / BIN), columns - 1)
        row = min(int((box.center().y - die.bottom) / BIN), rows - 1)
        area[unit, row, column] += box.width() * box.height()

    padded = numpy.pad(area, ((0, 0), (REACH, REACH), (REACH, REACH)))
    window = numpy.zeros_like(area)
    for dy in range(2 * REACH + 1):
        for dx in range(2 * REACH + 1):
            window += padded[:, dy:dy + rows, dx:dx + columns]
    density = window.sum(axis=0) / ((2 * REACH + 1) * BIN) ** 2
    dominant = window.argmax(axis=0)
    dominant[density < MIN_DENSITY] = -1

    # Drawing
    drawing = db.Layout()
    drawing.dbu = dbu
    sheet = drawing.create_cell("floorplan")
    colours = {unit: UNIT_COLOURS.get(unit, OTHER_COLOUR) for unit in unit_names}
    layer_of = {unit: drawing.layer(index + 1, 0) for index, unit in enumerate(unit_names)}
    macro_layer = drawing.layer(100, 0)
    label_layer = drawing.layer(101, 0)
    die_layer = drawing.layer(102, 0)
    pin_layer = drawing.layer(103, 0)

    for index, unit in enumerate(unit_names):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(dominant == index)):
            box = db.DBox(die.left + column * BIN, die.bottom + row * BIN,
                          die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN)
            region.insert(box.to_itype(dbu))
        sheet.shapes(layer_of[unit]).insert(region.merged())

    generator = db.TextGenerator.default_generator()
    for name, box in macros:
        sheet.shapes(macro_layer).insert(box)
        label = macro_labels.get(name.replace("\\", ""))
        if label is None:
            fail("macro %s is in no column of %s" % (name, args.columns))
        height = min(box.width() * 0.55, 11.0)
        text = generator.text(label, dbu, height)
        # A short macro, such as a tail, takes smaller letters so that its label stays inside it.
        length = text.bbox().width() * dbu
        if length > 0.9 * box.height():
            text = generator.text(label, dbu, height * 0.9 * box.height() / length)
        centre = text.bbox().center()
        turn = db.ICplxTrans(1.0, 90.0, False, 0, 0) * db.ICplxTrans(-centre.x, -centre.y)
        text.transform(turn)
        text.move(db.Vector(box.center().to_itype(dbu)))
        sheet.shapes(label_layer).insert(text)

    sheet.shapes(die_layer).insert(die)

    # Pins as ticks out of the die edge, power straps left out
    tick = 3.0
    pins = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not info.name.endswith(".PIN") or info.name.startswith("M9"):
            continue
        for shape in top.shapes(layer_index).each():
            box = shape.dbbox()
            centre = box.center()
            if centre.x - die.left < 1.0:
                mark = db.DBox(die.left - tick, centre.y - 0.2, die.left + 0.6, centre.y + 0.2)
            elif die.right - centre.x < 1.0:
                mark = db.DBox(die.right - 0.6, centre.y - 0.2, die.right + tick, centre.y + 0.2)
            elif centre.y - die.bottom < 1.0:
                mark = db.DBox(centre.x - 0.2, die.bottom - tick, centre.x + 0.2, die.bottom + 0.6)
            else:
                mark = db.DBox(centre.x - 0.2, die.top - 0.6, centre.x + 0.2, die.top + tick)
            sheet.shapes(pin_layer).insert(mark)
            pins += 1
    print("floorplan_picture: %d pins" % pins)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer_of[unit], colours[unit], colours[unit], 0) for unit in colours]
    styles += [
        (macro_layer, 0xDCDCDC, 0x404040, 2),
        (label_layer, 0x303030, 0x303030, 0),
        (pin_layer, 0x202020, 0x202020, 0),
        (die_layer, 0xFFFFFF, 0x202020, 2),
    ]
    for layer_index, fill, frame, width in styles:
        info = drawing.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if layer_index != die_layer else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    margin = tick + 1.0
    frame = die.enlarged(margin, margin)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, frame, False)
    print("floorplan_picture: wrote %s (%d x %d)" % (args.image, args.width, height))


main()
