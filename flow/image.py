# ============================================================================
# image.py : layout picture of the placed block
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]

view = lay.LayoutView()
view.load_layout(os.path.join(build, "3_place.def"), options, True)
view.max_hier()
view.zoom_fit()

# The power mesh would cover everything, so only M4 (macro blockages and pins) and the cell frames show.
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.startswith("M4")
    layer.next()
view.set_config("cell-frame-color", "#b8b8b8")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
target = os.path.join(build, "reports", "3_place.png")
view.save_image(target, 800, 520)
if not os.path.isfile(target):
    sys.exit(f"no picture written to {target}")
