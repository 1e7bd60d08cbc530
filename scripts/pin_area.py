# ============================================================================
# pin_area.py : a picture of the area around a pin on the final GDS, M1 to M3 and their vias
# ============================================================================
# For the run records' diagnosis of the DRT-1231 pins (flow/settings/eco_dr_pins.txt). Layers and
# colours come from the platform's KLayout layer properties; the picture is written as PNG.
# M1 is blue, M2 red, M3 green, V1 black and V2 grey; the pin's box, where given, is outlined in
# magenta.
#   $PYTHON_EXE scripts/pin_area.py GDS X_UM Y_UM HALF_UM OUT.png [PIN_X0 PIN_Y0 PIN_X1 PIN_Y1]
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (6, 10):
    sys.exit("usage: pin_area.py GDS X_UM Y_UM HALF_UM OUT.png [PIN_X0 PIN_Y0 PIN_X1 PIN_Y1]")
gds, x, y, half, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
for path in (gds, lyp):
    if not os.path.exists(path):
        sys.exit(f"pin_area.py: no {path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.load_layout(gds, True)
view.load_layer_props(lyp)
colours = {"M1": 0x1f4fd6, "M2": 0xd62728, "M3": 0x2ca02c, "V1": 0x000000, "V2": 0x808080, "BOUNDARY": 0xb0b0b0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = (node.name or node.source).split()
    layer = next((word for word in words if word in colours), None)
    node.visible = "drawing" in words and layer is not None
    if node.visible:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 1 if layer == "BOUNDARY" else 2
        node.width = 1
    iterator.next()
view.max_hier()
view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
if len(sys.argv) == 10:
    marker = lay.Marker(view)
    marker.set(db.DBox(*[float(value) for value in sys.argv[6:10]]))
    marker.color = 0xff00ff
    marker.line_width = 3
view.save_image(out, 800, 800)
print(f"pin_area.py: {out}, ({x - half:.2f} {y - half:.2f}) to ({x + half:.2f} {y + half:.2f}) um")
