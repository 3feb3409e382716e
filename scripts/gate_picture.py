"""Where the SRAM clock gates stand: the whole die and a close-up of one macro column."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LEF_FILES = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
)
CLOSE_UP = 15.0
GAP = 8.0


def fail(message):
    print("gate_picture: " + message, file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    for name in LEF_FILES:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            fail("missing LEF " + path)
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail("missing DEF " + path)
    units = None
    die = None
    components = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    components[name.replace("\\", "")] = (master, float(x), float(y))
    if units is None or die is None or not components:
        fail("no units, die area or components in " + path)
    scale = 1.0 / units
    die = db.DBox(die[0] * scale, die[1] * scale, die[-2] * scale, die[-1] * scale)
    components = {name: (master, x * scale, y * scale) for name, (master, x, y) in components.items()}
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--gates", default=r"u_clock_gate\.u_cell$", help="pattern of the macro clock gates")
    parser.add_argument("--buffers", default=r"^macro_clock_column_buffer", help="pattern of the column buffers")
    parser.add_argument("--enables", default=r"(macro|buffer)_clock_enable", help="pattern of the enable registers")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die, final = read_def(args.def_file)

    def box_of(master, x, y):
        if master not in sizes:
            fail("no size for " + master)
        width, height = sizes[master]
        return db.DBox(x, y, x + width, y + height)

    def key_of(name, master):
        if master.startswith("fakeram"):
            return "macro"
        if re.search(args.gates, name):
            return "gate"
        if re.search(args.buffers, name):
            return "buffer"
        if re.search(args.enables, name):
            return "enable"
        return "cell"

    keys = {name: key_of(name, master) for name, (master, _, _) in final.items() if not PHYSICAL_MASTER.match(master)}
    counts = {key: sum(1 for value in keys.values() if value == key) for key in ("macro", "gate", "buffer", "enable")}
    print("gate_picture: %d macros, %d clock gates, %d column buffers, %d enable registers" %
          (counts["macro"], counts["gate"], counts["buffer"], counts["enable"]))
    if counts["gate"] != counts["macro"] or not counts["buffer"] or counts["enable"] != counts["macro"]:
        fail("expected one gate and one enable register for each macro, and column buffers")

    drawing = db.Layout()
    drawing.dbu = 0.001
    sheet = drawing.create_cell("gates")
    layers = {key: drawing.layer(index + 1, 0) for index, key in
              enumerate(("die", "macro", "cell", "gate", "buffer", "enable", "frame"))}

    # Whole die: macros, and the gates, column buffers and enable registers enlarged
    sheet.shapes(layers["die"]).insert(die)
    mark = 1.5
    for name, key in keys.items():
        master, x, y = final[name]
        box = box_of(master, x, y)
        if key == "macro":
            sheet.shapes(layers["macro"]).insert(box)
        elif key != "cell":
            centre = box.center()
            sheet.shapes(layers[key]).insert(db.DBox(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

    # Close-up beside the die, around the first column's middle gate, every cell drawn
    gates = sorted((final[name][1], final[name][2]) for name, key in keys.items() if key == "gate")
    column = sorted((point for point in gates if abs(point[0] - gates[0][0]) < 10.0), key=lambda point: point[1])
    centre_x, centre_y = column[len(column) // 2]
    window = db.DBox(centre_x - CLOSE_UP, centre_y - CLOSE_UP, centre_x + CLOSE_UP, centre_y + CLOSE_UP)
    sheet.shapes(layers["frame"]).insert(window)
    zoom = die.height() / window.height()
    place = db.DCplxTrans(zoom, 0, False, die.right + GAP - window.left * zoom, die.bottom - window.bottom * zoom)
    sheet.shapes(layers["die"]).insert(window.transformed(place))
    for name, key in keys.items():
        master, x, y = final[name]
        box = box_of(master, x, y)
        if box.overlaps(window):
            sheet.shapes(layers[key]).insert((box & window).transformed(place))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    styles = {
        "die": (0xFFFFFF, 0x202020, 2, 1),
        "macro": (0xDCDCDC, 0x606060, 1, 0),
        "cell": (0xE4E4E4, 0xB0B0B0, 1, 0),
        "gate": (0xD62728, 0x801010, 1, 0),
        "buffer": (0x1F77B4, 0x10406A, 1, 0),
        "enable": (0x2CA02C, 0x145214, 1, 0),
        "frame": (0xFFFFFF, 0xD62728, 2, 1),
    }
    for key in ("die", "frame", "macro", "cell", "enable", "buffer", "gate"):
        fill, frame, width, dither = styles[key]
        info = drawing.get_info(layers[key])
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    extent = db.DBox(die.left, die.bottom, die.right + GAP + window.width() * zoom, die.top).enlarged(2.0, 2.0)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, extent, False)
    print("gate_picture: wrote %s (%d x %d)" % (args.image, args.width, height))


main()
