"""Routed layout picture"""

import sys

import klayout.lay as lay

# Usage: $PYTHON_EXE flow/scripts/gds_image.py GDS LYP PNG, with the platform's layer properties
gds_path, lyp_path, png_path = sys.argv[1:]

# Load the GDS with the platform's colours, cells shown down to their drawn shapes
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()

# Show the drawn routing layers M2 to M7 only, so the wires and the macros stand out
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, props)
    layer.next()

# Write the whole die at 2:1
view.zoom_fit()
view.save_image(png_path, 1600, 820)
print(f"gds_image: wrote {png_path}")
