# =============================================================================
# moved_cell.py
# GDS copy with one standard cell moved
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: moved_cell.py GDS COPY")
source, copy = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Logic cell nearest the block centre
centre = top.dbbox().center()
logic = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("sg13g2_")
         and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_antenna"))]
if not logic:
    sys.exit(f"moved_cell: {source} holds no sg13g2 logic cell")
moved = min(logic, key=lambda instance: instance.dbbox().center().distance(centre))

# Six sites east, over its neighbour
start = moved.dcplx_trans.disp
moved.dcplx_trans = db.DCplxTrans(2.88, 0.0) * moved.dcplx_trans
layout.write(copy)
print(f"moved_cell: {moved.cell.name} at ({start.x:.3f}, {start.y:.3f}) um moved 2.88 um east in {copy}")
