import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Guide use of each gcell against the layer's raw tracks, over the spine. The guides are widened for the detailed
# router and the tracks under the supply straps still count, so the figures rank the hot spots rather than give
# their overflow.
PITCH = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
LEVELS = [(0.7, 0x3070c0), (0.9, 0x70c070), (1.0, 0xe0a020), (10.0, 0xff2020)]

guides_file, png_file, report_file = sys.argv[1:4]
boxes = []
for line in open(guides_file):
    name, *numbers = line.split()
    numbers = list(map(int, numbers))
    if name == "die":
        width, height = numbers
    elif name == "u_bank0":
        spine_top = numbers[1]
    elif name == "u_bank4":
        spine_bottom = numbers[3]
    elif name in PITCH:
        boxes.append((name, *numbers))
if not boxes:
    sys.exit(f"guide_map: no guides in {guides_file}")

gcell = min(box[3] - box[1] for box in boxes)
columns, rows = width // gcell + 1, height // gcell + 1
use = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
for layer, x0, y0, x1, y1 in boxes:
    use[layer][y0 // gcell:(y1 - 1) // gcell + 1, x0 // gcell:(x1 - 1) // gcell + 1] += 1

first, last = spine_bottom // gcell + 1, spine_top // gcell
with open(report_file, "w") as report:
    report.write(f"gcell {gcell / 1000:.3f} um, spine rows {first} to {last - 1}\n")
    report.write("layer  mean  p99   max   gcells over 0.9  over 1.0\n")
    worst = numpy.zeros((rows, columns))
    for layer, pitch in PITCH.items():
        ratio = use[layer] / (gcell / pitch)
        spine = ratio[first:last]
        report.write(f"{layer:5} {spine.mean():5.2f} {numpy.percentile(spine, 99):5.2f} {spine.max():5.2f} "
                     f"{(spine > 0.9).sum():9d} {(spine > 1.0).sum():9d}\n")
        if layer != "M7":
            worst = numpy.maximum(worst, ratio)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = [layout.layer(index, 0) for index in range(len(LEVELS) + 1)]
top.shapes(layers[-1]).insert(db.Box(0, 0, width, height))
for row in range(first, last):
    for column in range(columns):
        value = worst[row, column]
        if value <= 0:
            continue
        level = next(index for index, (bound, _) in enumerate(LEVELS) if value <= bound or index == len(LEVELS) - 1)
        x, y = column * gcell, row * gcell
        top.shapes(layers[level]).insert(db.Box(x, y, x + gcell, y + gcell))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (_, colour) in enumerate(LEVELS + [(0, 0xffffff)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if index == len(LEVELS) else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, int(1000 * height / width))
