# Picture of an ECO's changed area: the used spares and the change's wires
# Run as: klayout -zz -r scripts/eco_image.py -rd gds=FILE -rd used=eco/used.txt
#         -rd nets=eco/nets.txt -rd png=FILE [-rd size=1200] [-rd base=START.gds]
import math
import os
import re

import klayout.db as db
import klayout.lay as lay


def fail(message):
    raise RuntimeError(message)


platform = os.environ["PLATFORM_DIR"]
width = int(globals().get("size", 1200))
base = globals().get("base", "")
margin_um = 3.0
label_room_um = 6.0
gap = 8

# Used spares by group, from INSTANCE PIN NET lines
groups = {}
with open(used) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        match = re.match(r"(spare_r\d+c\d+)_\w+$", words[0])
        if len(words) != 3 or not match:
            fail(f"{used}:{number}: not INSTANCE PIN NET of a spare: {line.strip()}")
        groups.setdefault(match.group(1), set()).add(words[0])
spares = set().union(*groups.values())
if not spares:
    fail(f"{used} names no spare")

change_nets = set()
with open(nets) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if len(words) > 1:
            fail(f"{nets}:{number}: more than one net on the line")
        change_nets.update(words)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Used spare cells, found by the instance names that the DEF reader keeps
cell_boxes = {}
for instance in top.each_inst():
    if instance.prop_id and instance.property(1) in spares:
        cell_boxes[instance.property(1)] = instance.bbox()
missing = sorted(spares - set(cell_boxes))
if missing:
    fail(f"{len(missing)} used spares are not in {gds}: {' '.join(missing[:10])}")

# The change's wires on M1 to M5, by the net name on each shape, copied to
# overlay layers above the kit's numbers. The stream's via cells carry no
# net name, so the cuts are not picked out.
highlight = layout.layer(1000, 0)
outline = layout.layer(1001, 0)
label = layout.layer(1002, 0)
routing = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0)]
# With the start's GDS given, only metal that the start lacks is picked
# out, so the kept wiring of tapped nets stays grey.
start_top = None
if base:
    start = db.Layout()
    start.read(base)
    start_top = start.top_cell()
wired = set()
for key in routing:
    index = layout.find_layer(*key)
    if index is None:
        continue
    changed = db.Region()
    for shape in top.shapes(index).each():
        if shape.prop_id and shape.property(1) in change_nets:
            changed.insert(shape.polygon)
            wired.add(shape.property(1))
    if start_top is not None:
        start_index = start.find_layer(*key)
        if start_index is not None:
            changed -= db.Region(start_top.shapes(start_index))
    top.shapes(highlight).insert(changed)
unwired = sorted(change_nets - wired)
print(f"{len(wired)} of {len(change_nets)} change nets have wires on M1 to M5 in the top")
if unwired:
    print(f"without wires in the top: {' '.join(unwired)}")

# Spare outlines and one label a group
dbu = layout.dbu
for name, box in cell_boxes.items():
    top.shapes(outline).insert(db.Polygon(box).sized(-1))
for group in sorted(groups):
    box = db.Box()
    for name in groups[group]:
        box += cell_boxes[name]
    text = db.Text(group, db.Trans(box.center().x, box.top + round(0.4 / dbu)))
    text.halign = db.HAlign.HAlignCenter
    top.shapes(label).insert(text)

# Area: the spares and the change's wires, with a margin
area = db.Box()
for box in cell_boxes.values():
    area += box
area += top.bbox_per_layer(highlight)
area = area.to_dtype(dbu).enlarged(margin_um + label_room_um, margin_um)

# A long, flat area is cut into two halves, drawn one over the other
panels = [area]
if area.width() > 3 * area.height():
    middle = area.center().x
    panels = [db.DBox(area.left, area.bottom, middle, area.top), db.DBox(middle, area.bottom, area.right, area.top)]

# View: routing metal dimmed, the change's wires in magenta, spares in black
view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")

dimmed = {19: 0xe6e8ee, 20: 0xdde6f5, 30: 0xdff0e4, 40: 0xf5e2df, 50: 0xf8eed9}
for node in view.each_layer():
    number, datatype = node.source_layer, node.source_datatype
    node.visible = datatype == 0 and number in dimmed
    if node.visible:
        node.fill_color = dimmed[number]
        node.frame_color = dimmed[number]
        node.dither_pattern = 0

overlays = [(highlight, 0xe0007a, 0, 2), (outline, 0x000000, 1, 2), (label, 0x000000, 1, 1)]
for index, colour, dither, line_width in overlays:
    info = layout.get_info(index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

# Panels at one scale, stacked with a white gap
scale = width / max(panel.width() for panel in panels)
heights = [math.ceil(panel.height() * scale) for panel in panels]
image = lay.PixelBuffer(width, sum(heights) + gap * (len(panels) - 1))
image.fill(0xffffffff)
row = 0
for panel, height in zip(panels, heights):
    panel_width = min(width, math.ceil(panel.width() * scale))
    pixels = view.get_pixels_with_options(panel_width, height, 0, 1, 0, panel)
    for y in range(height):
        for x in range(panel_width):
            image.set_pixel(x, row + y, pixels.pixel(x, y))
    row += height + gap
image.write_png(png)
print(f"wrote {png}: {image.width()} x {image.height()} px, {len(panels)} panels of "
      + ", ".join(f"{panel.left:.1f} to {panel.right:.1f} um" for panel in panels)
      + f", y {area.bottom:.1f} to {area.top:.1f} um; {len(cell_boxes)} spares in {len(groups)} groups")
