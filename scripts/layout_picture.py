import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# the def with the platform's lefs, cells as boxes
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_2048x39.lef"),
]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
top = view.create_layout(True)
view.cellview(top).layout().assign(layout)
view.cellview(top).cell = layout.top_cell()
view.add_missing_layers()

# cell outlines, vt implants and pins; routing and the grid hidden unless asked
show_wires = len(sys.argv) > 4 and sys.argv[4] == "wires"
# With wires shown the cells stay hidden, because fill covers the whole core, and only the
# upper signal layers are drawn.
shown = ("M4.PIN", "M5.PIN") if show_wires else ("OUTLINE", "LVTN", "RVTN", "SLVTN", "M4.PIN", "M5.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    name = str(layout.get_info(properties.layer_index())) if properties.layer_index() >= 0 else name
    visible = name.startswith(shown) or (show_wires and name[:2] in ("M4", "M5", "M6", "M7"))
    if not visible:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()) + 20)
view.save_image(png_file, width, height)
