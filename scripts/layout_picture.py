"""Picture of the final layout: the routing on M2 to M7 over the cells and macros.

klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd image=PNG -rd width=800
"""

import pya

# GDS layer and colour of each routing layer, drawn from the lowest up
LAYERS = [
    (20, 0x23406A),
    (30, 0x2F6A3F),
    (40, 0xC03A3A),
    (50, 0x8A6AD0),
    (60, 0xE8902A),
    (70, 0x3AB8C8),
]


def main():
    view = pya.LayoutView()
    view.load_layout(gds, False)
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    view.clear_layers()
    for layer, colour in LAYERS:
        node = pya.LayerPropertiesNode()
        node.source = "%d/0@1" % layer
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    die = view.active_cellview().layout().top_cell().dbbox()
    columns = int(width)
    view.save_image(image, columns, int(round(columns * die.height() / die.width())))


main()
