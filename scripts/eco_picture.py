"""Where an ECO's cells stand: the final layout against its start, the whole die and a close-up."""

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
    "fakeram_256x128.lef",
)
CLOSE_UP = 12.0
GAP = 8.0


def fail(message):
    print("eco_picture: " + message, file=sys.stderr)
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
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--functional", default="eco11_", help="name prefix of the functional ECO's gates")
    parser.add_argument("--registers", nargs="*", default=[], help="names of the registers the ECO adds")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die, start = read_def(args.start)
    _, final = read_def(args.final)

    def box_of(master, x, y):
        if master not in sizes:
            fail("no size for " + master)
        width, height = sizes[master]
        return db.DBox(x, y, x + width, y + height)

    added = {name: value for name, value in final.items()
             if name not in start and not PHYSICAL_MASTER.match(value[0])}
    functional = {name for name in added
                  if name.startswith(args.functional) or any(name.startswith(r + "$") for r in args.registers)}
    repair = set(added) - functional
    moved = [name for name, value in final.items() if name in start and start[name][1:] != value[1:]]
    print("eco_picture: %d cells added (%d of the change, %d of the timing rounds), %d start cells moved"
          % (len(added), len(functional), len(repair), len(moved)))
    if not functional:
        fail("no cells of the change found in " + args.final)

    drawing = db.Layout()
    drawing.dbu = 0.001
    sheet = drawing.create_cell("eco")
    layers = {key: drawing.layer(index + 1, 0) for index, key in
              enumerate(("die", "macro", "cell", "change", "repair", "frame"))}

    # Whole die: macros, every cell as a small box, added cells enlarged
    sheet.shapes(layers["die"]).insert(die)
    mark = 1.2
    for name, (master, x, y) in final.items():
        if PHYSICAL_MASTER.match(master):
            continue
        box = box_of(master, x, y)
        if master.startswith("fakeram"):
            sheet.shapes(layers["macro"]).insert(box)
        elif name in functional or name in repair:
            centre = box.center()
            big = db.DBox(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark)
            sheet.shapes(layers["change" if name in functional else "repair"]).insert(big)

    # Close-up beside the die, around the change, drawn larger
    centre_x = sum(final[name][1] for name in functional) / len(functional)
    centre_y = sum(final[name][2] for name in functional) / len(functional)
    window = db.DBox(centre_x - CLOSE_UP, centre_y - CLOSE_UP, centre_x + CLOSE_UP, centre_y + CLOSE_UP)
    sheet.shapes(layers["frame"]).insert(window)
    zoom = die.height() / window.height()
    place = db.DCplxTrans(zoom, 0, False, die.right + GAP - window.left * zoom, die.bottom - window.bottom * zoom)
    sheet.shapes(layers["die"]).insert(window.transformed(place))
    for name, (master, x, y) in final.items():
        if PHYSICAL_MASTER.match(master):
            continue
        box = box_of(master, x, y)
        if not box.overlaps(window):
            continue
        box = (box & window).transformed(place)
        key = "change" if name in functional else "repair" if name in repair else "cell"
        if master.startswith("fakeram"):
            key = "macro"
        sheet.shapes(layers[key]).insert(box)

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
        "cell": (0xC8C8C8, 0x909090, 1, 0),
        "change": (0xD62728, 0x801010, 1, 0),
        "repair": (0x1F77B4, 0x10406A, 1, 0),
        "frame": (0xFFFFFF, 0xD62728, 2, 1),
    }
    for key in ("die", "frame", "macro", "cell", "repair", "change"):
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
    print("eco_picture: wrote %s (%d x %d)" % (args.image, args.width, height))


main()
