import sys

import klayout.db as db
import klayout.lay as lay

# KINDS: drawing order, fill colour, frame colour, fill pattern (0 solid, 1 hollow)
KINDS = [
    ("die", 0x000000, 0xffffff, 1),
    ("strap_M5", 0x404040, 0x404040, 0),
    ("logic", 0x3070c0, 0x3070c0, 0),
    ("buffer", 0x70c070, 0x70c070, 0),
    ("flop", 0xe0a020, 0xe0a020, 0),
    ("gate", 0xff2020, 0xff2020, 0),
    ("strap_M6", 0x505050, 0x909090, 1),
    ("macro", 0x8050b0, 0xffffff, 0),
    ("wire_M7", 0xd0d0d0, 0xd0d0d0, 0),
    ("pin", 0xffffff, 0xffffff, 0),
    ("spare", 0xff40ff, 0xff40ff, 0),
    ("spare_group", 0xff40ff, 0xff40ff, 1),
]

shapes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, (kind, *_ ) in enumerate(KINDS)}
for line in open(shapes_file):
    kind, *box = line.split()
    if kind in layers:
        top.shapes(layers[kind]).insert(db.DBox(*map(float, box)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame, pattern) in enumerate(KINDS):
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(png_file, width, int(width * box.height() / box.width()))
