# Metal fill of a metal-only change

import argparse
import sys
import time

import klayout.db as db


def log(text):
    print(f"[fill] {time.strftime('%H:%M:%S', time.gmtime())} {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the release GDS, filled")
parser.add_argument("--base-drawn", required=True, help="the release GDS before fill")
parser.add_argument("--drawn", required=True, help="the changed GDS before fill")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Metals as the release's fill has them: drawn layer, space to drawn shapes, and the fill shapes in
# the order they are tried (width, height, space between them)
METALS = [
    ("Metal1", 8, 0.6, [(5.0, 2.0, 1.2)]),
    ("Metal2", 10, 0.45, [(1.0, 5.0, 0.5), (1.0, 1.5, 0.45)]),
    ("Metal3", 30, 0.45, [(5.0, 2.0, 1.2), (1.5, 1.0, 0.45)]),
    ("Metal4", 50, 0.45, [(2.0, 5.0, 1.2), (1.0, 1.5, 0.45)]),
    ("Metal5", 67, 0.45, [(5.0, 2.0, 1.2), (1.5, 1.0, 0.45)]),
    ("TopMetal1", 126, 3.5, [(5.0, 10.0, 3.0)]),
    ("TopMetal2", 134, 3.5, [(5.0, 10.0, 3.0)]),
]
FILL_DATATYPE = 22
DRAWN_DATATYPES = (0, 2, 23)
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TRANS_CLEARANCE = {"TopMetal1": 4.9, "TopMetal2": 4.9}
TRANS_CLEARANCE_METAL = 1.0


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {path}")
    return layout, top


def routing(layout, top, layer):
    """Return the shapes that the top cell itself holds on a layer: the routed wires."""
    region = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.shapes(index))
    return region


def drawn_near(layout, top, layer, window):
    """Return every drawn shape of a layer that reaches into the window, through the hierarchy."""
    region = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, window, True))
    return region.merged()


def vias(layout, top):
    """Return the via instances of the top cell by cell name and place."""
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA") or name.startswith("via"):
            placed[(name, str(instance.trans))] = instance
    return placed


def via_shapes(layout, instances, layer):
    """Return the shapes that via instances draw on one layer."""
    region = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for instance in instances:
            region += db.Region(layout.cell(instance.cell_index).begin_shapes_rec(index)).transformed(instance.cplx_trans)
    return region


log(f"read {args.base}, {args.base_drawn} and {args.drawn}")
base, base_top = read(args.base)
base_drawn, base_drawn_top = read(args.base_drawn)
layout, top = read(args.drawn)
if abs(base.dbu - layout.dbu) > 1e-12 or abs(base_drawn.dbu - layout.dbu) > 1e-12:
    sys.exit("the three layouts differ in their database unit")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def place_grid(region, footprint, pitch, offset):
    """Return the footprints of the release's global grid that lie inside region."""
    step_x, step_y = um(pitch[0]), um(pitch[1])
    placed = db.Region()
    if region.is_empty():
        return placed
    area = region.bbox()
    first_x = (area.left // step_x) * step_x + um(offset[0])
    first_y = (area.bottom // step_y) * step_y + um(offset[1])
    candidates = db.Region()
    for y in range(first_y, area.top, step_y):
        for x in range(first_x, area.right, step_x):
            candidates.insert(footprint.moved(x, y))
    return candidates.inside(region)


# Take over every fill shape of the release that is not on a metal, since the change keeps the base layers
copied = 0
metal_layers = {layer for _, layer, _, _ in METALS}
for index in base.layer_indexes():
    info = base.get_info(index)
    if info.datatype != FILL_DATATYPE or info.layer in metal_layers:
        continue
    target = layout.layer(info.layer, info.datatype)
    for shape in base_top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1
log(f"{copied} device fill shapes taken over unchanged")

# Find the vias that the change added or removed
base_vias = vias(base_drawn, base_drawn_top)
changed_vias = vias(layout, top)
added_vias = [instance for key, instance in changed_vias.items() if key not in base_vias]
removed_vias = [instance for key, instance in base_vias.items() if key not in changed_vias]
log(f"{len(added_vias)} vias added and {len(removed_vias)} removed")

# Keep each metal's fill away from the change, and fill anew only around what changed
no_metal = layout.find_layer(*NO_METAL_FILL)
keepout_marks = db.Region(top.begin_shapes_rec(no_metal)) if no_metal is not None else db.Region()
trans_index = layout.find_layer(*TRANS)
total_removed = total_added = 0
for name, layer, clearance, patterns in METALS:
    changed = (routing(layout, top, layer) ^ routing(base_drawn, base_drawn_top, layer)) \
        + via_shapes(layout, added_vias, layer) + via_shapes(base_drawn, removed_vias, layer)
    old_fill = db.Region(base_top.shapes(base.find_layer(layer, FILL_DATATYPE))) \
        if base.find_layer(layer, FILL_DATATYPE) is not None else db.Region()
    target = layout.layer(layer, FILL_DATATYPE)
    if changed.is_empty():
        for polygon in old_fill.each():
            top.shapes(target).insert(polygon)
        log(f"{name}: unchanged, {old_fill.count()} fill shapes kept")
        continue

    # The window: every place where a fill shape of the release could touch or now fit the change
    reach = clearance + max(max(width, height) + space for width, height, space in patterns)
    window = changed.sized(um(reach)).merged()
    kept = old_fill.not_interacting(window)
    removed = old_fill.count() - kept.count()
    window = (window + old_fill.interacting(window)).merged()
    drawn = drawn_near(layout, top, layer, window.sized(um(clearance)))
    for polygon in kept.each():
        top.shapes(target).insert(polygon)

    # Fill the window as the release did, clear of drawn shapes, no-fill marks and the kept fill
    keepout = keepout_marks.dup()
    if trans_index is not None:
        keepout += db.Region(top.begin_shapes_rec(trans_index)).sized(um(TRANS_CLEARANCE.get(name, TRANS_CLEARANCE_METAL)))
    # Keep new shapes as far from the kept fill as the widest space between fill shapes of the release
    widest = max(space for _, _, space in patterns)
    area = window - drawn.sized(um(clearance)) - keepout - kept.sized(um(widest))
    added = 0
    for width, height, space in patterns:
        footprint = db.Box(0, 0, um(width), um(height))
        pitch = (width + space, height + space)
        placed = place_grid(area, footprint, pitch, (0.0, 0.0))
        rest = area - placed.sized(um(space))
        placed += place_grid(rest, footprint, pitch, (pitch[0] / 2, pitch[1] / 2))
        for polygon in placed.each():
            top.shapes(target).insert(polygon)
        added += placed.count()
        area = area - placed.sized(um(space))
    total_removed += removed
    total_added += added
    log(f"{name}: {changed.count()} changed shapes, window {window.area() * dbu * dbu:.0f} um2, "
        f"{removed} fill shapes removed, {added} added, {kept.count()} kept")

layout.write(args.out)
log(f"{total_removed} metal fill shapes removed and {total_added} added; wrote {args.out}")
