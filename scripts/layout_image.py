# Picture of a routed block from its GDS, for the documents
# Run as: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE [-rd size=600]
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
width = int(globals().get("size", 600))

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing metal in solid colours, lowest first, over the cell outlines.
# M7 is the top's own layer. M8 and M9 carry only power and are left out.
colours = {20: 0x4a7fd4, 30: 0x3ca65a, 40: 0xd45a4a, 50: 0xe0a030, 60: 0x9a5ac8, 70: 0x40b0b0}
for node in view.each_layer():
    layer = (node.source_layer, node.source_datatype)
    node.visible = layer[1] == 0 and (layer[0] in colours or layer[0] == 235)
    if layer[0] in colours and layer[1] == 0:
        node.fill_color = colours[layer[0]]
        node.frame_color = colours[layer[0]]
        node.dither_pattern = 0
    elif layer == (235, 0):
        node.frame_color = 0x000000
        node.dither_pattern = 1

view.zoom_fit()
top = view.active_cellview().layout().top_cell().dbbox()
height = round(width * top.height() / top.width())
view.save_image(png, width, height)
print(f"wrote {png}: {width} x {height} px")
