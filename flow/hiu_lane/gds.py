# Stream the routed lane: the DEF's wires and pins with the kit's cell layouts
# Run as: klayout -zz -r flow/hiu_lane/gds.py -rd design=NAME -rd build=DIR
import os

import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so a fault raises
# instead, which KLayout reports and ends with status 1.
def fail(message):
    raise RuntimeError(message)


platform = os.environ["PLATFORM_DIR"]
final = f"{build}/final"
routed_def = f"{final}/{design}.def"
stream = f"{final}/{design}.gds"

if not os.path.exists(routed_def):
    fail(f"no routed lane at {routed_def}: run the route stage first")

# Layer map and reader options of the platform
# The technology's LEF paths count from the DEF's folder, so the reader gets
# absolute ones, or the GDS would lose its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Cell layouts from the kit
# Mode 2 takes no geometry from the LEF macros: every cell comes from these.
cells = db.Layout()
for flavour in ("L", "SL"):
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(routed_def, options)
top = layout.cell(design)
if top is None:
    fail(f"{routed_def} has no cell {design}")

# A placed cell without a layout would stream as an empty box
placed = [layout.cell(instance.cell_index) for instance in top.each_inst()]
empty = sorted({cell.name for cell in placed if cell.is_empty()})
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")
cell_count = sum(1 for cell in placed if "_ASAP7_75t_" in cell.name)

# Without the technology LEF the reader drops its vias (VIA12 to VIA56),
# which every route uses from M1 up, and only warns
lost = [name for name in ("VIA_VIA12", "VIA_VIA23") if layout.cell(name) is None]
if lost:
    fail(f"{routed_def}: the route's vias {' '.join(lost)} did not stream")

# Pins on drawn metal
# The reader puts pin shapes on the pin datatype (251) alone. They are
# copied to the drawn datatype, so that every deck and the top's own wires
# see the metal under each pin.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()

# No time stamps, so the same DEF streams to the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(stream, save)
print(f"wrote {stream}: {cell_count} cells, {copied} pin shapes copied to drawn metal")
