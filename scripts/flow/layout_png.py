# Layout picture of a placed level, from the boxes that layout_boxes.tcl writes

import os
import pya

# Draw each kind of box on its own layer
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ("die", "cell", "macro", "stripe", "spare", "ecowire", "ecocell")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
counts = dict.fromkeys(layers, 0)
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))

        # Draw a spare group larger than it is, so that it shows at the picture's scale
        if kind == "spare":
            box = box.enlarged(4000, 6000)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
print(f"Read {boxes_file}: {counts}")

# Colour them: cells blue, macros ochre, stripes red, spares green, an ECO's wires and cells magenta, the die as a frame
style = {1: (0xffffff, 0x000000, 1), 2: (0x7f98c0, 0x7f98c0, 0), 3: (0xe0b060, 0x805010, 0), 4: (0xc04040, 0xc04040, 0),
         5: (0x20a020, 0x107010, 0), 6: (0xd000d0, 0xd000d0, 0), 7: (0xd000d0, 0x600060, 0)}
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.fill_color, properties.frame_color, properties.dither_pattern = style[properties.source_layer]
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
width = int(pic_width)
box = top.bbox()
height = max(120, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"Saved {png_file}, {width} x {height}, {os.path.getsize(png_file)} bytes")
