# GDS from the final DEF with the cells' own layouts, and a picture of the routed macro
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
design = "dmm_top"

# The .lyt names its LEF relative to the DEF's folder, which loses every signal via when the DEF lies
# elsewhere, with warnings only. We give the LEFs by absolute path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.environ["DMM_DEF"], options)
top_index = layout.cell(design).cell_index()

# The cells from LEF are emptied and filled again from the cell libraries' GDS. KLayout names the
# LEF vias VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# The SRAMs are abstracts without a layout.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"empty macro cell {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
merged.write(os.environ["DMM_OUTPUT"])
print(f"wrote {os.environ['DMM_OUTPUT']}")

# picture: routing layers M2 to M7 and the macros' outlines, without the M8 and M9 mesh
view = lay.LayoutView()
view.load_layout(os.environ["DMM_OUTPUT"], True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_layer in (20, 30, 40, 50, 60, 70, 100, 235)
view.zoom_fit()
view.save_image(os.environ["DMM_IMAGE"], 1600, 1160)
print(f"wrote {os.environ['DMM_IMAGE']}")
