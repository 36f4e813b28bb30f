# Layout picture from the placed DEF, drawn by KLayout without a display
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
# Placement view: the grid would cover every cell, so its special wires stay out.
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(os.environ["DMM_DEF"], options, True)
view.max_hier()
# cell outlines and pins only
for layer in view.each_layer():
    name = layer.source
    layer.visible = "OUTLINE" in name or "M4" in name or "M5" in name

view.zoom_fit()
view.save_image(os.environ["DMM_IMAGE"], 1400, 1000)
