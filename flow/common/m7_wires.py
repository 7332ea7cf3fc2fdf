import sys

import klayout.db as db

# Signal wires on M7 in the top cell's own shapes, for the layout picture. Supply straps are wider than any signal
# wire and are left out.
gds_file, shapes_file = sys.argv[1], sys.argv[2]
max_width = 0.1

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
m7 = layout.find_layer(70, 0)
if m7 is None:
    sys.exit(f"{gds_file}: no M7 layer (70/0)")

count = 0
with open(shapes_file, "a") as out:
    for shape in top.shapes(m7).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) > max_width:
            continue
        out.write(f"wire_M7 {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
        count += 1
if count == 0:
    sys.exit(f"{gds_file}: no M7 signal wire in {top.name}")
print(f"{count} M7 signal wires")
