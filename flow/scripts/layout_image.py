# ==============================================================================
# layout_image.py
# PNG picture of a placed partition or top level
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

# Usage: layout_image.py BOXES PNG [WIDTH HEIGHT], with BOXES from
# layout_image.tcl. The picture is 1400 x 1340 pixels unless given.
boxes_file, image_file = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1400, 1340)

style = {
    "die":    ("#000000", 1),
    "core":   ("#808080", 1),
    "strap":  ("#c8d8ff", 0),
    "memory": ("#3a7d3a", 0),
    "partition": ("#d8ecd8", 0),
    "tap":    ("#b0b0b0", 0),
    "logic":  ("#4060c0", 0),
    "buffer": ("#e08020", 0),
    "flop":   ("#c02020", 0),
    "gate":   ("#a000a0", 0),
    "pin":    ("#000000", 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("partition")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(style)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "pin":
            y0 -= 1.0
        shape = db.DBox(x0, y0, x1, y1)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                                                      db.DPoint(x1, y1), db.DPoint(x0, y1),
                                                      db.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layers[kind]).insert(shape)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (colour, pattern)) in enumerate(style.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
