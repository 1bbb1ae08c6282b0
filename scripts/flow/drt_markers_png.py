# Picture of router markers on a layout
#
# Usage: klayout -zz -r scripts/flow/drt_markers_png.py -rd gds=GDS -rd markers=MARKERS_TSV -rd png=PNG
#        -rd windows="X1,Y1,X2,Y2;..." (um, one panel each, side by side) [-rd height=PIXELS]
# The markers file is the markers.tsv that drt_markers.tcl writes.

import csv
import os
import sys

import pya


def fail(message):
    print(f"FAIL drt_markers_png: {message}")
    sys.exit(1)


for name in ("gds", "markers", "png", "windows"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"no layout at {gds}")
areas = [pya.DBox(*map(float, window.split(","))) for window in windows.split(";")]
pixels = int(globals().get("height", "560"))

# Load the layout
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
print(f"drt_markers_png: read {gds}, top cell {top.name}")

# Draw each marker in a window as a frame just outside its box, labelled with its number and measured spacing
frames = layout.layer(1000, 0, "markers")
labels = layout.layer(1001, 0, "labels")
with open(markers) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
for area in areas:
    drawn = 0
    placed = []
    for row in rows:
        box = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"]))
        if not area.contains(box.center()):
            continue
        outer = box.enlarged(0.025, 0.025)
        region = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(box.to_itype(layout.dbu))
        top.shapes(frames).insert(region)
        drawn += 1
        if any(box.center().distance(point) < 0.25 for point in placed):
            continue

        # Put the label above the box, or below it where a label already stands close by
        crowded = any(abs(box.left - point.x) < 1.0 and abs(box.top - point.y) < 0.4 for point in placed)
        anchor = pya.DPoint(box.left, box.bottom - 0.16) if crowded else pya.DPoint(box.left, box.top + 0.06)
        placed.append(box.center())
        label = f"{row['marker']}: {row['spacing_um']} um"
        top.shapes(labels).insert(pya.DText(label, anchor.x, anchor.y))
    if not drawn:
        fail(f"no marker of {markers} lies in the window {area}")
    net = next(row for row in rows if area.contains(pya.DBox(float(row["x1_um"]), float(row["y1_um"]),
                                                             float(row["x2_um"]), float(row["y2_um"])).center()))
    clock = net["source_1"] if net["kind_1"] == "clock_ndr" else net["source_2"]
    lines = [clock.split(":", 1)[1].replace("\\", ""),
             f"{net['layer']}: rule {net['rule_spacing_um']} um, LEF {net['lef_spacing_um']} um",
             f"{net['kind_1']} {net['shapes_1']} / {net['kind_2']} {net['shapes_2']}"]
    for number, line in enumerate(lines):
        top.shapes(labels).insert(pya.DText(line, area.left + 0.08, area.top - 0.2 - 0.17 * number))
    print(f"drt_markers_png: {drawn} markers in {area}")

# Name the generator and the layout in the first window's lower left corner
first = areas[0]
top.shapes(labels).insert(pya.DText(f"drawn by scripts/flow/drt_markers_png.py from {os.path.basename(gds)}",
                                    first.left + 0.08, first.bottom + 0.1))

# Colour the layers: Metal1 blue, Via1 black, Metal2 green, markers red
styles = [
    ((8, 0), "Metal1", 0x8fb4e8, 0x3060a0, 0),
    ((10, 0), "Metal2", 0x70c070, 0x207020, 5),
    ((19, 0), "Via1", 0x303030, 0x000000, 0),
    ((1000, 0), "markers", 0xe00000, 0xe00000, 0),
    ((1001, 0), "labels", 0x000000, 0x000000, 1),
]
view.clear_layers()
for (number, datatype), name, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 20

# Render the windows at one height and set them side by side, with a white gap between them
gap = 12
panels = []
for area in areas:
    view.zoom_box(area)
    width = int(pixels * area.width() / area.height())
    panels.append(view.get_pixels(width, pixels))
picture = pya.PixelBuffer(sum(panel.width() for panel in panels) + gap * (len(panels) - 1), pixels)
picture.fill(0xffffffff)
left = 0
for panel in panels:
    for y in range(panel.height()):
        for x in range(panel.width()):
            picture.set_pixel(left + x, y, panel.pixel(x, y))
    left += panel.width() + gap
picture.write_png(png)
print(f"drt_markers_png: saved {png}, {picture.width()} x {picture.height()}, {os.path.getsize(png)} bytes")
