# Density fill

import argparse
import sys
import time

import klayout.db as db


def log(text):
    print(f"[fill] {time.strftime('%H:%M:%S', time.gmtime())} {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=8)
args = parser.parse_args()

# Fill by layer: drawn layer, space to drawn shapes, and the fill shapes in the order they are tried
# (width, height, space between them). Sizes follow the kit's fill rules (AFil, GFil, MFil, TM1Fil
# and TM2Fil). Shapes on Metal2 and Metal4 stand upright, along those layers' wires. Small shapes
# of 1 um width, the rules' least, follow the large ones, because the wires over the rows leave
# few wide gaps and the 800 um windows over the centre band need 25% on every metal.
# Activ and GatPoly fill share one pattern of 11 by 5 um, so that the two keep 1.2 um apart. The pattern
# fills 25% Activ and 25% GatPoly, above the global minimums of 35% and 15% less what the cells bring, because
# the centre channel has no rows and its area counts with fill alone.
METALS = [
    ("Metal1", 8, 0.6, [(5.0, 2.0, 1.2)]),
    ("Metal2", 10, 0.45, [(1.0, 5.0, 0.5), (1.0, 1.5, 0.45)]),
    ("Metal3", 30, 0.45, [(5.0, 2.0, 1.2), (1.5, 1.0, 0.45)]),
    ("Metal4", 50, 0.45, [(2.0, 5.0, 1.2), (1.0, 1.5, 0.45)]),
    ("Metal5", 67, 0.45, [(5.0, 2.0, 1.2), (1.5, 1.0, 0.45)]),
    ("TopMetal1", 126, 3.5, [(5.0, 10.0, 3.0)]),
    ("TopMetal2", 134, 3.5, [(5.0, 10.0, 3.0)]),
]
TRANS = (26, 0)
TRANS_CLEARANCE = {"TopMetal1": 4.9, "TopMetal2": 4.9}
TRANS_CLEARANCE_METAL = 1.0
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
ACTIV = 1
GATPOLY = 5
ACTIV_BOX = (0.0, 0.0, 3.4, 4.0)
GATPOLY_BOX = (4.6, 0.6, 9.6, 3.4)
DEVICE_PITCH = (11.0, 5.0)
DEVICE_KEEPOUT = 1.2
SEAL_MARGIN = 5.0

layout = db.Layout()
log(f"read {args.gds}")
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.layer(layer, datatype)


# Fill only inside the seal ring
seal_index = layout.find_layer(*EDGE_SEAL)
if seal_index is None:
    sys.exit("no seal ring (EdgeSeal) in the layout")
seal = db.Region(top.begin_shapes_rec(seal_index)).merged()
inside = seal.holes().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    sys.exit("the seal ring encloses no area")
log(f"fill inside {inside.bbox()}")

# Keep device fill off every placed cell
outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()


def allowed_area(sources, space, keepout):
    """Return the area inside the seal ring that lies at least space from every source shape."""
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(400.0, 400.0)
    processor.tile_border(space * 2, space * 2)
    names = []
    for number, index in enumerate(sources):
        name = f"s{number}"
        processor.input(name, layout, top.cell_index(), index)
        names.append(name)
    processor.input("inside", inside)
    processor.input("keepout", keepout)
    result = db.Region()
    processor.output("result", result)
    blocked = " + ".join(names) if names else "keepout"
    processor.queue(
        f"var blocked = ({blocked}).merged.sized({um(space)}) + keepout; "
        "_output(result, (inside & _tile) - blocked)")
    processor.execute("fill area")
    return result.merged()


def place_grid(region, footprint, pitch, offset):
    """Return the footprints of a global grid that lie inside region."""
    step_x, step_y = um(pitch[0]), um(pitch[1])
    area = region.bbox()
    first_x = (area.left // step_x) * step_x + um(offset[0])
    first_y = (area.bottom // step_y) * step_y + um(offset[1])
    tile = um(200.0)
    placed = db.Region()
    for tile_y in range(first_y, area.top, tile - tile % step_y):
        for tile_x in range(first_x, area.right, tile - tile % step_x):
            window = db.Box(tile_x, tile_y, tile_x + tile - tile % step_x, tile_y + tile - tile % step_y)
            local = region & db.Region(window.enlarged(footprint.width(), footprint.height()))
            if local.is_empty():
                continue
            candidates = db.Region()
            for y in range(window.bottom, window.top, step_y):
                for x in range(window.left, window.right, step_x):
                    candidates.insert(footprint.moved(x, y))
            placed += candidates.inside(local)
    return placed


def place_fill(region, shapes, pitch, space):
    """Place a pattern of shapes on two offset grids inside region; return the area left over."""
    footprint = db.Box()
    for index, box in shapes:
        footprint += db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3]))
    placed = place_grid(region, footprint, pitch, (0.0, 0.0))
    rest = region - placed.sized(um(space))
    placed += place_grid(rest, footprint, pitch, (pitch[0] / 2, pitch[1] / 2))
    for index, box in shapes:
        shape = db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3]))
        for site in placed.each():
            corner = site.bbox().p1 - footprint.p1
            top.shapes(index).insert(shape.moved(corner))
    return placed.count(), region - placed.sized(um(space))


# Fill Activ and GatPoly away from every cell
activ_sources = [index for index in (layout.find_layer(ACTIV, 0), layout.find_layer(GATPOLY, 0),
                                     layout.find_layer(31, 0)) if index is not None]
device_area = allowed_area(activ_sources, DEVICE_KEEPOUT, outlines.sized(um(DEVICE_KEEPOUT)))
count, rest = place_fill(device_area, [(layer_index(ACTIV, FILL_DATATYPE), ACTIV_BOX),
                                     (layer_index(GATPOLY, FILL_DATATYPE), GATPOLY_BOX)], DEVICE_PITCH,
                         DEVICE_KEEPOUT)
log(f"Activ and GatPoly: {count} fill patterns")

# Fill GatPoly alone where the pattern did not fit, since its global density is closest to its limit
gatpoly_box = (0.0, 0.0, GATPOLY_BOX[2] - GATPOLY_BOX[0], GATPOLY_BOX[3] - GATPOLY_BOX[1])
count, _ = place_fill(rest, [(layer_index(GATPOLY, FILL_DATATYPE), gatpoly_box)],
                      (gatpoly_box[2] + DEVICE_KEEPOUT, gatpoly_box[3] + DEVICE_KEEPOUT), DEVICE_KEEPOUT)
log(f"GatPoly alone: {count} fill shapes")

# Fill each metal away from its own shapes and its no-fill marks
no_metal = layout.find_layer(*NO_METAL_FILL)
for name, layer, clearance, patterns in METALS:
    sources = [index for index in (layout.find_layer(layer, 0), layout.find_layer(layer, 2),
                                   layout.find_layer(layer, NOFILL_DATATYPE)) if index is not None]
    keepout = db.Region(top.begin_shapes_rec(no_metal)) if no_metal is not None else db.Region()
    trans_index = layout.find_layer(*TRANS)
    if trans_index is not None:
        trans_clearance = TRANS_CLEARANCE.get(name, TRANS_CLEARANCE_METAL)
        keepout += db.Region(top.begin_shapes_rec(trans_index)).sized(um(trans_clearance))
    area = allowed_area(sources, clearance, keepout)
    counts = []
    for width, height, space in patterns:
        count, area = place_fill(area, [(layer_index(layer, FILL_DATATYPE), (0.0, 0.0, width, height))],
                                 (width + space, height + space), space)
        counts.append(f"{count} of {width} x {height} um")
    log(f"{name}: {', '.join(counts)}")

# Report the global density of each layer, fill included
def density(layer):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(500.0, 500.0)
    names = []
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"d{datatype}", layout, top.cell_index(), index)
            names.append(f"d{datatype}")
    total = db.Region()
    processor.output("total", total)
    processor.queue(f"_output(total, ({' + '.join(names)}).merged & _tile)")
    processor.execute("density")
    return total.area() / float(top.bbox().area())


for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(metal[0], metal[1]) for metal in METALS]:
    log(f"{name} density {100.0 * density(layer):.1f}%")

layout.write(args.out)
log(f"wrote {args.out}")
