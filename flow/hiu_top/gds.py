# Stream the routed top: the DEF's wires and pins with the kit's cell layouts,
# the lane's own GDS and the SRAMs as the kit ships them
# Run as: klayout -zz -r flow/hiu_top/gds.py -rd build=DIR -rd lane_gds=FILE -rd lane_lef=FILE
import os

import klayout.db as db


# KLayout takes sys.exit() in a script as a clean end, status 0, so a fault
# raises instead, which it reports and ends with status 1.
def fail(message):
    raise RuntimeError(message)


platform = os.environ["PLATFORM_DIR"]
design = "hiu_top"
final = f"{build}/final"
routed_def = f"{final}/{design}.def"
stream = f"{final}/{design}.gds"

# The kit ships fakeram_256x128 as LEF and Liberty only, with no layout, so
# each SRAM streams as an empty cell of that name at its place. Sign-off
# takes a macro without a GDS as a black box.
empty_allowed = {"fakeram_256x128"}

if not os.path.exists(lane_gds):
    fail(f"no lane layout at {lane_gds}: run the lane's flow to GDS first")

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
    f"{platform}/lef/fakeram_256x128.lef",
    os.path.abspath(lane_lef),
]

# Cell layouts: the kit's cells, then the lane
# The lane's GDS holds the kit's cells too. Those already read are kept, so
# the lane and the top share one copy of every standard cell.
cells = db.Layout()
for flavour in ("L", "SL"):
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
lane_options = db.LoadLayoutOptions()
lane_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
kit_cells = {cell.name for cell in cells.each_cell()}
cells.read(lane_gds, lane_options)
lane = cells.cell("hiu_lane")
if lane is None or lane.is_empty():
    fail(f"{lane_gds} has no cell hiu_lane with a layout")

# The lane's via cells carry the same names as the top's, which the DEF
# reader makes from the same rules. They get the lane's name in front, or
# the reader would rename them with a suffix.
for index in lane.called_cells():
    cell = cells.cell(index)
    if cell.name not in kit_cells:
        cell.name = f"hiu_lane_{cell.name}"

# Mode 2 takes no geometry from the LEF macros: every cell comes from these.
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(routed_def, options)
top = layout.cell(design)
if top is None:
    fail(f"{routed_def} has no cell {design}")

# A placed cell without a layout would stream as an empty box
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).is_empty() and name not in empty_allowed)
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# A cell read twice would come back renamed, and LVS would not know it
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    fail(f"{len(renamed)} cells were read twice and renamed: {' '.join(renamed[:10])}")

# Pins on drawn metal
# The reader puts pin shapes on the pin datatype (251) alone. They are
# copied to the drawn datatype, so that every deck sees the metal under
# each pin.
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

layout.write(stream)
lanes = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == "hiu_lane")
srams = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name in empty_allowed)
print(f"wrote {stream}: {sum(1 for _ in top.each_inst())} instances, {lanes} lanes, "
      f"{srams} SRAMs without layout, {copied} pin shapes on drawn metal")
