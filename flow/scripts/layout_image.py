"""Layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay

# Usage: $PYTHON_EXE flow/scripts/layout_image.py BOXES PNG, with BOXES from place.tcl
boxes_path, png_path = sys.argv[1:]

# One colour for each unit, grey for the rest
COLOURS = {
    "die": 0x000000, "macro": 0x505050, "pin": 0xd00000,
    "u_sample_stage": 0x1f77b4, "u_desc_input": 0xff7f0e, "u_scheduler": 0x2ca02c,
    "u_weight_banks": 0x9467bd, "u_lane": 0xe377c2, "u_output": 0x8c564b,
    "u_ahb_slave": 0x17becf, "u_registers": 0xbcbd22, "other": 0xb0b0b0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gordes_ulc")
layers = {}
numbers = {}
for number, name in enumerate(COLOURS, start=1):
    layers[name] = layout.layer(db.LayerInfo(number, 0, name))
    numbers[name] = number

with open(boxes_path) as boxes:
    for line in boxes:
        kind, unit, *coords = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in coords)
        if kind in ("die", "macro", "pin"):
            key = kind
        elif unit.endswith("u_lane"):
            key = "u_lane"
        else:
            key = unit if unit in COLOURS else "other"
        if kind == "die":
            corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
            top.shapes(layers[key]).insert(db.Path(corners, 300))
        else:
            top.shapes(layers[key]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
colour_of = {numbers[name]: COLOURS[name] for name in COLOURS}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = colour_of.get(properties.source_layer, 0x808080)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 840)
print(f"layout_image: wrote {png_path}")
