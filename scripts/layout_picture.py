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

# Write the picture
view.save_image(picture, 1600, 1000)
print(f"Wrote {picture}", flush=True)
