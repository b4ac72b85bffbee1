# ============================================================================
# snapshot.py : PNG of the routed layout
# ============================================================================
# Run as: klayout -zz -r flow/snapshot.py -rd in_gds=GDS -rd out_png=PNG

import os

import pya

environment = os.environ

view = pya.LayoutView()
view.load_layout(in_gds, environment["KLAYOUT_TECH"], True)
view.load_layer_props(os.path.join(os.path.dirname(environment["KLAYOUT_TECH"]), "sg13g2.lyp"))
view.zoom_fit()

# Every level is drawn, so that no cell shows as a named frame.
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
width = int(environment["IMAGE_WIDTH"])
height = round(width * box.height() / box.width())
view.save_image(out_png, width, height)
print(f"SNAPSHOT PASS: {out_png}, {width} x {height}")
