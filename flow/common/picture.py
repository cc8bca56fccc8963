# Writes a picture of a level's GDS for the run records: cells, macros and every routing layer, as
# the kit's layer properties draw them.
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width_px = int(os.environ.get("PICTURE_PX", "700"))
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
if not view.load_layer_props(properties):
    sys.exit(f"picture: cannot read the layer properties {properties}")
view.max_hier()
view.zoom_fit()

# Fill and label layers hide the rest at this scale.
hidden = ("fill", "filler", "nofill", "text", "pin", "label", "boundary")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    if any(word in node.name.lower() for word in hidden):
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()

box = view.cellview(index).layout().top_cell().dbbox()
if box.empty():
    sys.exit(f"picture: {gds} has an empty top cell")
height_px = max(1, round(width_px * box.height() / box.width()))
view.save_image(png, width_px, height_px)
if not os.path.exists(png) or os.path.getsize(png) == 0:
    sys.exit(f"picture: no image written to {png}")
print(f"picture: {png}, {width_px} x {height_px} pixels")
