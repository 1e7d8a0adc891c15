# =============================================================================
# picture.py             Layout picture of a DEF as PNG
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x34.lef",
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "KEEPOUT (1001/0)"
lefdef.produce_labels = False
lefdef.produce_pin_names = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Drawn layers: instance boxes by kind, over the upper power mesh; a routed
# layout shows its M4 and M5 wiring over pale cells, since fill covers the rows
colours = {
    "DIE": (1100, 0xffffff, 0x000000, 1),
    "MESH": (1101, 0xc8c8c8, 0xc8c8c8, 1),
    "CELL": (1102, 0x4a6fa5, 0x4a6fa5, 0),
    "TAP": (1103, 0x9bb7d4, 0x9bb7d4, 0),
    "MACRO": (1104, 0x6b7785, 0x1e2630, 0),
    "KEEPOUT": (1001, 0xd04040, 0xd04040, 2),
    "M4": (1105, 0x2f6db5, 0x2f6db5, 0),
    "M5": (1106, 0xd08a2c, 0xd08a2c, 0),
}
wiring = {}
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    if info.name in ("M4", "M5") and info.datatype == 0:
        wiring[info.name] = info_index
routed = bool(wiring) and not top.shapes(wiring.get("M4", wiring.get("M5"))).is_empty()
if routed:
    colours["CELL"] = (1102, 0xe4e9f0, 0xe4e9f0, 0)
layer = {name: layout.layer(number, 0, name) for name, (number, _, _, _) in colours.items()}

top.shapes(layer["DIE"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    kind = "MACRO" if name.startswith("fakeram") else "TAP" if name.startswith("TAPCELL") else "CELL"
    top.shapes(layer[kind]).insert(instance.bbox())
if routed:
    for metal, info_index in wiring.items():
        top.shapes(layer[metal]).insert(top.shapes(info_index))
for metal in ("M8", "M9"):
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.name == metal or (info.name or "").startswith(metal + "."):
            top.shapes(layer["MESH"]).insert(top.shapes(info_index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.max_hier()

for name in ("DIE", "MESH", "TAP", "CELL", "M4", "M5", "MACRO", "KEEPOUT"):
    number, fill, frame, pattern = colours[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 1400, 1000)
