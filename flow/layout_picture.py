# Layout picture

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# Read the DEF over the kit's technology and cell views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + arguments.lef)
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.max_hier()

# Show cell and macro outlines, pins and the placement blockages only
shown = {"OUTLINE": 0x4a90d9, "PLACEMENT_BLK": 0xd94a4a, "M4.PIN": 0xf0c020, "M5.PIN": 0xf0c020,
         "M6.PIN": 0xf0c020, "M7.PIN": 0xf0c020}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or f"{info.layer}/{info.datatype}"
    if name in shown:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
        view.insert_layer(view.end_layers(), properties)

# Write the picture at the die's aspect
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 0, 0, db.DBox(), False)
print(f"wrote {arguments.png_file} ({arguments.width} x {height})")
