# ============================================================================
# gds.py : stream the final DEF and merge the cell layouts
# ============================================================================

import os
import re
import sys
from pathlib import Path

import pya

platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
build = Path(os.environ["BUILD_DIR"])
design = "cmd_top"
macros = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]

# The macros ship abstracts only, so their cells stay empty in the stream.
allow_empty = re.compile(r"^(fakeram|fakeregfile)")

# ----------------------------------------------------------------------------
# Technology with absolute LEF paths
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, so every LEF is given by full path.
tech = pya.Technology()
tech.load(str(platform / "KLayout" / "asap7.lyt"))
options = tech.load_layout_options
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [platform / "lef" / f"{name}.lef" for name in macros]
for lef in lefs:
    if not lef.exists():
        sys.exit(f"missing LEF {lef}")
options.lefdef_config.lef_files = [str(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# DEF, then cell layouts
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(str(build / "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("R", "L", "SL"):
    layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Checks and stream
# ----------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} stream errors")

merged.write(str(build / "6_final.gds"))
print(f"wrote {build / '6_final.gds'}: {sum(1 for _ in merged.each_cell())} cells")
