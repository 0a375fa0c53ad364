# =============================================================================
# extra_metal2.py
# GDS copy with one added Metal2 rectangle
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: extra_metal2.py GDS COPY")
source, copy = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal2 = layout.layer(10, 0)

# The rectangle must not touch Metal2 already there, so that the
# comparison must give its whole area.
rectangle = db.DBox(5.0, 5.0, 15.0, 7.0)
if not top.begin_shapes_rec_touching(metal2, rectangle).at_end():
    sys.exit(f"extra_metal2: {source} has Metal2 at {rectangle}")
top.shapes(metal2).insert(rectangle)
layout.write(copy)
print(f"extra_metal2: {copy} holds a 10 x 2 um Metal2 rectangle at (5, 5) um")
