# ============================================================================
# image.py : layout picture of the placed block, cells by unit
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_path = os.path.join(build, sys.argv[1] if len(sys.argv) > 1 else "3_place.def")
target = os.path.join(build, "reports", sys.argv[2] if len(sys.argv) > 2 else "3_place.png")

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

units = [
    ("u_vec_path.u_fit_solve",   "#d62728"),
    ("u_vec_path.u_fit_fold",    "#ff7f0e"),
    ("u_vec_path.u_fit_acc",     "#e6a400"),
    ("u_vec_path.g_lane",        "#bcbd22"),
    ("u_vec_path.u_fit_predict", "#8c564b"),
    ("u_vec_path.u_fit_ctrl",    "#e377c2"),
    ("u_vec_path.u_vec_read",    "#9467bd"),
    ("u_vec_path.u_vec_in",      "#7f7f7f"),
    ("u_cadence",                "#1f77b4"),
    ("u_window",                 "#17becf"),
    ("u_diff",                   "#2ca02c"),
    ("u_region_acc",             "#98df8a"),
    ("u_result",                 "#aec7e8"),
    ("u_regs",                   "#c5b0d5"),
    ("u_cdc",                    "#c49c94"),
]
other_colour = "#d0d0d0"
macro_colour = "#404040"

# ----------------------------------------------------------------------------
# Cell sizes from the LEF files
# ----------------------------------------------------------------------------

sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, name)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit(f"no cell sizes read from {lef_dir}")

# ----------------------------------------------------------------------------
# Placement from the DEF
# ----------------------------------------------------------------------------

with open(def_path) as handle:
    text = handle.read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units_per_um for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {}
for index, (prefix, colour) in enumerate(units):
    layer_of[prefix] = layout.layer(index + 1, 0)
other_layer = layout.layer(50, 0)
macro_layer = layout.layer(60, 0)
die_layer = layout.layer(70, 0)

count = 0
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    instance, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"no LEF size for master {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units_per_um
    bottom = int(y) / units_per_um
    if master.startswith("fake"):
        layer = macro_layer
    elif master.startswith("TAPCELL") or master.startswith("FILL") or master.startswith("DECAP"):
        continue
    else:
        name = instance.replace("\\", "")
        layer = other_layer
        for prefix, _ in units:
            if name.startswith(prefix):
                layer = layer_of[prefix]
                break
    top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))
    count += 1
if count == 0:
    sys.exit(f"no placed components in {def_path}")
top.shapes(die_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                       db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                       db.DPoint(die[0], die[1])], 0.6))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"


def add_layer(layer_index, colour):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)


add_layer(other_layer, other_colour)
for prefix, colour in units:
    add_layer(layer_of[prefix], colour)
add_layer(macro_layer, macro_colour)
add_layer(die_layer, "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(target, 960, 620)
if not os.path.isfile(target):
    sys.exit(f"no picture written to {target}")
print(f"picture of {count} placed instances written to {target}")
