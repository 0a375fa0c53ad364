# =============================================================================
# change_image.py
# Picture of the metal that differs between two releases
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: change_image.py BASE.gds NEW.gds OUTPUT.png")
base_file, new_file, png_file = sys.argv[1:]

# Metal1 to Metal5 and Via1 to Via4, drawing datatype
changed_layers = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (19, 0), (29, 0), (49, 0), (66, 0)]
boundary_layer = (189, 4)
macro_prefix = "RM_IHPSG13"

base = db.Layout()
base.read(base_file)
new = db.Layout()
new.read(new_file)
base_top = base.top_cell()
new_top = new.top_cell()

# Differences, widened so that a wire shows at the size of the block
store = db.DeepShapeStore()
difference = db.Region()
for layer, datatype in changed_layers:
    old_index = base.find_layer(layer, datatype)
    new_index = new.find_layer(layer, datatype)
    old_region = db.Region(base_top.begin_shapes_rec(old_index), store) if old_index is not None else db.Region()
    new_region = db.Region(new_top.begin_shapes_rec(new_index), store) if new_index is not None else db.Region()
    difference += (old_region ^ new_region).flatten()
if difference.is_empty():
    sys.exit("change_image: the two layouts have the same metal")
area = difference.area() * base.dbu * base.dbu
difference = difference.merged().sized(int(3.0 / base.dbu))

# Outline, macros and the differences in a layout of their own
picture = db.Layout()
picture.dbu = base.dbu
top = picture.create_cell("change")
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
change_layer = picture.layer(3, 0)
top.shapes(outline_layer).insert(base_top.bbox())
for instance in base_top.each_inst():
    if instance.cell.name.startswith(macro_prefix):
        top.shapes(macro_layer).insert(instance.bbox())
top.shapes(change_layer).insert(difference)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for layer_index, colour, fill in ((outline_layer, 0x000000, False), (macro_layer, 0x9090c0, True), (change_layer, 0xd02020, True)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer_index).layer}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 700, 980)
print(f"change_image: {area:.1f} um2 of metal and via differ; wrote {png_file}")
