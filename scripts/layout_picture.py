# Picture of the final layout, drawn from its GDS with the kit's layer colours
import os
import sys

import klayout.lay as lay

gds = os.environ.get("LAYOUT", "build/pcc/final.gds")
picture = os.environ.get("PICTURE", "runs/pcc_final.png")
layers = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# Load the layout and show every level of the hierarchy
print(f"Reading {gds}", flush=True)
view = lay.LayoutView()
view.load_layout(gds, True)
if os.path.exists(layers):
    view.load_layer_props(layers)
else:
    sys.exit(f"no layer properties at {layers}")
view.max_hier()
view.zoom_fit()

# Show the drawn routing metals M2 to M9 and the cell boundary only, so that the wiring and the memories'
# channels stand out
shown = {f"M{level} drawing" for level in range(2, 10)} | {"Boundary drawing"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = " ".join(properties.name.split()[3:]) if properties.name else ""
    properties.visible = name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# Write the picture
view.save_image(picture, 1600, 1000)
print(f"Wrote {picture}", flush=True)
