# =============================================================================
# placement_image.py
# Placement picture of the placed design
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"),
                    os.path.join(platform, "sg13g2_stdcell.lef"),
                    sram]
config.produce_cell_outlines = True
config.produce_regions = True
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.instance_property_name = 1

options = db.LoadLayoutOptions()
options.lefdef_config = config
placed = db.Layout()
placed.read(def_file, options)
design = [cell for cell in placed.top_cells() if cell.name == "meadowfoam"][0]

# -----------------------------------------------------------------------------
# Picture layers
# -----------------------------------------------------------------------------

# Each cell is drawn as its outline, so that 50,000 cells stay readable, with
# the macros, the regions and the pins on layers of their own.
picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("meadowfoam")

# Cells are coloured by the unit whose instance path they carry
units = ["u_stream_in", "u_raw_linebuf", "u_gain_merge", "u_merged_linebuf", "u_white_recon",
         "u_white_linebuf", "u_color_recon", "u_stream_out", "u_axil_regs", "u_mbist_ctrl", "u_jtag_tap"]
colors = [0x2ca02c, 0x98df8a, 0x1f77b4, 0xaec7e8, 0xff7f0e, 0xffbb78, 0xd62728, 0x9467bd,
          0x8c564b, 0xe377c2, 0x17becf]
layer_names = units + ["other", "MACROS", "REGIONS", "PINS"]
layers = {name: picture.layer(db.LayerInfo(index + 1, 0, name)) for index, name in enumerate(layer_names)}

# The reader keeps the cells as empty abstracts, so each placed cell is drawn
# from its LEF size and its placement.
sizes = {}
for lef in config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = db.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

for instance in design.each_inst():
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    if instance.cell.name.startswith("RM_IHPSG13"):
        target = "MACROS"
    else:
        name = str(instance.property(1) or "").replace("\\", "")
        target = next((unit for unit in units if name.startswith(unit + "/") or name.startswith(unit + ".")), "other")
    top.shapes(layers[target]).insert(instance.trans * size)

for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name == "REGIONS":
        top.shapes(layers["REGIONS"]).insert(design.shapes(index))
    elif placed.get_info(index).datatype == 2:
        top.shapes(layers["PINS"]).insert(design.shapes(index))

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

styles = {unit: (color, 0, 1) for unit, color in zip(units, colors)}
styles["other"] = (0xb0b0b0, 0, 1)
styles["MACROS"] = (0x404040, 5, 2)
styles["REGIONS"] = (0x000000, 1, 1)
styles["PINS"] = (0xc00000, 0, 3)

view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, (color, dither, width) in styles.items():
    properties = lay.LayerProperties()
    properties.source_layer_index = layers[name]
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
bbox = top.dbbox()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
height = int(width * bbox.height() / bbox.width())
view.zoom_box(bbox.enlarged(bbox.width() * 0.01, bbox.height() * 0.01))
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height})")
