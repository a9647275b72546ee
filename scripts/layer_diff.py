# Mask changes of a metal-only ECO: the ECO's GDS against its base, layer by layer
# Run as: klayout -zz -r scripts/layer_diff.py -rd base=GDS -rd eco=GDS
#         [-rd tsv=FILE] [-rd rpt=FILE] [-rd allowed="M1 M2 ..."]
import os
import time
from xml.etree import ElementTree

import klayout.db as db


def fail(message):
    raise RuntimeError(message)


started = time.time()
platform = os.environ["PLATFORM_DIR"]
base_gds = globals().get("base")
eco_gds = globals().get("eco")
if not base_gds or not eco_gds:
    fail("layer_diff.py needs -rd base=GDS and -rd eco=GDS")
for path in (base_gds, eco_gds):
    if not os.path.exists(path):
        fail(f"no layout at {path}")

# Layer names of the kit's stream map
# A name covers its drawn layer only: M4 is 40/0 and M4.PIN is 40/251. The
# kit's cells carry their pin text on M1.PIN and M2.PIN, so those two are
# allowed by default. Its other text layers (1/251, 3/251, 11/0) are base
# layers and stay locked.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
# The options are held in a variable, or KLayout frees them while the
# reader's settings are still in use.
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map
names = {}
for line in layer_map.to_string().splitlines():
    name, _, target = (word.strip() for word in line.partition(":"))
    number, datatype = (int(value) for value in target.split("/"))
    names[(number, datatype)] = name
numbers = {name: key for key, name in names.items()}

# Layers that the stream map leaves unnamed take the name of the kit's
# display properties, such as Active for 11/0
properties = ElementTree.parse(f"{platform}/KLayout/asap7.lyp")
for node in properties.getroot().iter("properties"):
    source = node.findtext("source", "").split("@")[0]
    words = node.findtext("name", "").split()
    if "/" not in source or len(words) < 4:
        continue
    key = tuple(int(value) for value in source.split("/"))
    purpose = "" if words[-1] == "drawing" else f".{words[-1].upper()}"
    names.setdefault(key, f"{words[3]}{purpose}")

allowed_text = globals().get("allowed", "M1 M2 M3 M4 M5 V1 V2 V3 V4 M1.PIN M2.PIN")
allowed = set()
for word in allowed_text.split():
    if word in numbers:
        allowed.add(numbers[word])
    elif "/" in word:
        number, datatype = word.split("/")
        allowed.add((int(number), int(datatype)))
    else:
        fail(f"allowed layer {word} is not in the kit's layer map")

stack = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
stack.sort(key=lambda name: (int(name[1:]), name[0] == "V"))


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# Layouts
base_layout = db.Layout()
base_layout.read(base_gds)
eco_layout = db.Layout()
eco_layout.read(eco_gds)
loaded = time.time()
if base_layout.dbu != eco_layout.dbu:
    fail(f"database units differ: {base_layout.dbu} and {eco_layout.dbu}")
dbu = base_layout.dbu
tops = []
for layout, path in ((base_layout, base_gds), (eco_layout, eco_gds)):
    cells = layout.top_cells()
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} top cells")
    tops.append(cells[0])
if tops[0].name != tops[1].name:
    fail(f"top cells differ: {tops[0].name} and {tops[1].name}")


# The reader makes a cell of every via of the DEF, named VIA_ and the via's
# name. Those are the top's own routing and are flattened into it. Every
# other cell placed in the top is a master, compared as a cell of its own.
def is_via(cell):
    return cell.name.startswith("VIA_") and cell.child_cells() == 0


def masters(layout, top):
    return [index for index in top.each_child_cell() if not is_via(layout.cell(index))]


def flat_iterator(layout, top, layer, box=None):
    if box is None:
        shapes = db.RecursiveShapeIterator(layout, top, layer)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, layer, box, False)
    shapes.unselect_cells(masters(layout, top))
    return shapes


# Object differences of the two hierarchies
# Shapes are compared with their properties, so a wire whose net was renamed
# shows up on both sides. Those pairs are split off below as renamed.
diff = db.LayoutDiff()
state = {"cell": None, "layer": None}
removed_objects = {}
added_objects = {}
removed_texts = {}
added_texts = {}
removed_instances = []
added_instances = []
changed_cells = set()
lone_cells = []


def begin_cell(base_cell, eco_cell):
    state["cell"] = base_cell.name


def begin_layer(info, base_index, eco_index):
    state["layer"] = (info.layer, info.datatype)


def shape_event(objects, convert):
    def record(shape, properties):
        if state["cell"] != tops[0].name:
            changed_cells.add(state["cell"])
            return
        objects.setdefault(state["layer"], []).append(convert(shape))
    return record


def text_event(texts):
    def record(text, properties):
        if state["cell"] != tops[0].name:
            changed_cells.add(state["cell"])
            return
        texts[state["layer"]] = texts.get(state["layer"], 0) + 1
    return record


def instance_event(instances, layout):
    def record(instance, properties):
        if state["cell"] != tops[0].name:
            changed_cells.add(state["cell"])
            return
        # The event's objects live only as long as the call
        instances.append((layout, instance.dup(), properties))
    return record


diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for objects, side in ((removed_objects, "a"), (added_objects, "b")):
    setattr(diff, f"on_polygon_in_{side}_only", shape_event(objects, lambda shape: shape.dup()))
    setattr(diff, f"on_box_in_{side}_only", shape_event(objects, db.Polygon))
    setattr(diff, f"on_path_in_{side}_only", shape_event(objects, lambda shape: shape.polygon()))
    setattr(diff, f"on_edge_in_{side}_only", shape_event(objects, lambda shape: shape.bbox().enlarged(1, 1)))
diff.on_text_in_a_only = text_event(removed_texts)
diff.on_text_in_b_only = text_event(added_texts)
diff.on_instance_in_a_only = instance_event(removed_instances, base_layout)
diff.on_instance_in_b_only = instance_event(added_instances, eco_layout)
diff.on_cell_in_a_only = lambda cell: lone_cells.append(("base", cell.name))
diff.on_cell_in_b_only = lambda cell: lone_cells.append(("eco", cell.name))
flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
identical = diff.compare(tops[0], tops[1], flags)
compared = time.time()

# Cells that differ, or exist on one side only
# A via cell that differs is flattened everywhere it is placed. Any other
# cell that differs is a change of a master, which this check does not look
# inside.
changed_vias = set()
changed_masters = set()
for name in changed_cells:
    cell = base_layout.cell(name)
    (changed_vias if is_via(cell) else changed_masters).add(name)
lone_vias = []
lone_masters = []
for side, name in lone_cells:
    layout = base_layout if side == "base" else eco_layout
    (lone_vias if is_via(layout.cell(name)) else lone_masters).append(f"{name} ({side} only)")

# Placed masters
# An instance differs if its master, place, orientation or name does.
def instance_name(layout, properties):
    if properties:
        for key, value in layout.properties(properties):
            if key == 1:
                return value
    return None


def describe(layout, instance, properties):
    name = instance_name(layout, properties)
    place = instance.trans.to_dtype(dbu)
    return name, f"{layout.cell(instance.cell_index).name} {place}"


moved_vias = {"base": [], "eco": []}
placements = {}
for side, instances in (("base", removed_instances), ("eco", added_instances)):
    for layout, instance, properties in instances:
        if is_via(layout.cell(instance.cell_index)):
            moved_vias[side].append((layout, instance))
            continue
        name, where = describe(layout, instance, properties)
        placements.setdefault(name or where, {})[side] = where
moved = sorted(name for name, sides in placements.items() if len(sides) == 2)
gone = sorted(name for name, sides in placements.items() if list(sides) == ["base"])
new = sorted(name for name, sides in placements.items() if list(sides) == ["eco"])

# Flat shapes of the via instances that differ, and of every instance of a
# via cell that differs
via_shapes = {}


def via_region(layout, cell_index, layer_key):
    key = (id(layout), cell_index, layer_key)
    if key not in via_shapes:
        index = layout.find_layer(*layer_key)
        region = db.Region()
        if index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, layout.cell(cell_index), index))
        via_shapes[key] = region
    return via_shapes[key]


for side, layout in (("base", base_layout), ("eco", eco_layout)):
    top = tops[0] if side == "base" else tops[1]
    for name in changed_vias:
        for parent in layout.cell(name).each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                moved_vias[side].append((layout, parent.child_inst().cell_inst))


# Layers
def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


keys = layer_keys(base_layout) | layer_keys(eco_layout) | {numbers[name] for name in stack}
order = {numbers[name]: position for position, name in enumerate(stack)}
keys = sorted(keys, key=lambda key: (order.get(key, len(order)), key))


def candidates(objects, side, key):
    region = db.Region()
    region.merged_semantics = False
    for shape in objects.get(key, []):
        region.insert(shape)
    for layout, instance in moved_vias[side]:
        shapes = via_region(layout, instance.cell_index, key)
        if shapes.is_empty():
            continue
        for transformation in instance.each_cplx_trans():
            region.insert(shapes.transformed(transformation))
    return region


# The mask changes only where a shape of one side is missing on the other,
# so the XOR of the flat layers is taken over the shapes that touch those
# alone. Both sides stay raw polygons there: a merged net would pull in
# wires far off that are the same on both sides.
def near(layout, top, key, region):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = db.Region(flat_iterator(layout, top, index, region.bbox()))
    shapes.merged_semantics = False
    touching = shapes.interacting(region)
    touching.merged_semantics = True
    return touching


rows = []
for key in keys:
    removed = candidates(removed_objects, "base", key)
    added = candidates(added_objects, "eco", key)
    removed_only = removed.not_in(added)
    added_only = added.not_in(removed)
    renamed = removed.count() - removed_only.count()
    texts = removed_texts.get(key, 0) + added_texts.get(key, 0)
    area = 0.0
    box = db.Box()
    reshaped = False
    if not (removed_only.is_empty() and added_only.is_empty()):
        touched = removed_only + added_only
        change = near(base_layout, tops[0], key, touched) ^ near(eco_layout, tops[1], key, touched)
        area = change.area() * dbu * dbu
        box = change.bbox() if not change.is_empty() else touched.bbox()
        reshaped = change.is_empty()

    # Shapes cut or joined differently over the same mask count as the same
    # mask. A text that differs counts as a change of its layer.
    if reshaped and texts == 0:
        status = "same mask"
    elif box.empty() and texts == 0:
        status = "same"
    elif key in allowed:
        status = "changed"
    else:
        status = "not allowed"
    rows.append({
        "layer": layer_name(key),
        "gds": f"{key[0]}/{key[1]}",
        "added": added_only.count() + added_texts.get(key, 0),
        "removed": removed_only.count() + removed_texts.get(key, 0),
        "renamed": renamed,
        "changed_um2": area,
        "box": None if box.empty() else box.to_dtype(dbu),
        "status": status,
    })
finished = time.time()

# Table
header = ["layer", "gds", "added", "removed", "renamed", "changed_um2", "x1_um", "y1_um", "x2_um", "y2_um", "status"]


def columns(row):
    box = row["box"]
    corners = ["-"] * 4 if box is None else [f"{value:.3f}" for value in (box.left, box.bottom, box.right, box.top)]
    return [row["layer"], row["gds"], str(row["added"]), str(row["removed"]), str(row["renamed"]),
            f"{row['changed_um2']:.4f}"] + corners + [row["status"]]


table = [header] + [columns(row) for row in rows]
widths = [max(len(line[column]) for line in table) for column in range(len(header))]
lines = [f"layer diff of {eco_gds} against {base_gds}, top cell {tops[0].name}"]
for line in table:
    lines.append("  ".join(value.ljust(width) if column in (0, 1, 10) else value.rjust(width)
                           for column, (value, width) in enumerate(zip(line, widths))).rstrip())



def placed(layout, top):
    indexes = set(masters(layout, top))
    return sum(1 for instance in top.each_inst() if instance.cell_index in indexes)


base_placed = placed(base_layout, tops[0])
eco_placed = placed(eco_layout, tops[1])
master_count = len({base_layout.cell(index).name for index in masters(base_layout, tops[0])})
lines.append("")
lines.append(f"placed instances: {base_placed} in the base, {eco_placed} in the ECO, "
             f"{len(new)} added, {len(gone)} removed, {len(moved)} moved")
for name in (moved + gone + new)[:20]:
    sides = placements[name]
    lines.append(f"  {name}: {sides.get('base', 'none')} in the base, {sides.get('eco', 'none')} in the ECO")
lines.append(f"masters: {master_count} compared, {len(changed_masters)} differ, {len(lone_masters)} on one side only")
lines.append(f"via cells: {len(changed_vias)} differ, {len(lone_vias)} on one side only")
lines.append(f"allowed layers: {' '.join(sorted(layer_name(key) for key in allowed))}")
lines.append(f"time: {loaded - started:.1f} s to read, {compared - loaded:.1f} s to compare objects, "
             f"{finished - compared:.1f} s for the layers")

# Verdict
faults = []
outside = [row["layer"] for row in rows if row["status"] == "not allowed"]
if outside:
    faults.append(f"layers: changed outside the allowed list: {' '.join(outside)}")
if new or gone or moved:
    examples = (moved + gone + new)[:5]
    faults.append(f"placement: {len(new)} added, {len(gone)} removed, {len(moved)} moved: "
                  + " ".join(str(name) for name in examples))
if changed_masters or lone_masters:
    faults.append(f"masters: {' '.join(sorted(changed_masters) + lone_masters)}")
# The comparison and the table must agree: a difference that none of the
# events above took up is not known to be harmless.
found = (removed_objects or added_objects or removed_texts or added_texts or removed_instances
         or added_instances or changed_cells or lone_cells)
if identical and any(row["status"] not in ("same", "same mask") for row in rows):
    faults.append("compare: the layouts compared equal but a layer differs")
if not identical and not found:
    faults.append("compare: the layouts differ in something other than shapes, instances or cells")
lines.append("")
lines.extend(f"FAIL {fault}" for fault in faults)
if not faults:
    changed = [row["layer"] for row in rows if row["status"] == "changed"]
    lines.append(f"PASS changes only on allowed layers: {' '.join(changed) or 'none'}")

report = "\n".join(lines) + "\n"
print(report, end="")
if globals().get("rpt"):
    with open(rpt, "w") as handle:
        handle.write(report)
if globals().get("tsv"):
    with open(tsv, "w") as handle:
        for line in table:
            handle.write("\t".join(line) + "\n")

if faults:
    fail(f"{len(faults)} faults in the layer diff of {eco_gds}")
