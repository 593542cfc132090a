# ============================================================================
# fill.py
# Seal ring and density fill in the top cell
# ============================================================================
"""Usage: python3 flow/fill.py --gds GDS --seal SEAL --out GDS [--threads N]
            [--seal-band MICRONS] [--hard PATTERN ...]"""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seal-band", type=float, default=70.0)
parser.add_argument("--hard", nargs="*", default=[])
args = parser.parse_args()

start = time.time()


def log(text):
    print(f"[{time.time() - start:7.1f} s] {text}", flush=True)


layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
um = round(1 / layout.dbu)
log(f"read {args.gds}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# The kit's generator puts the ring into a cell of its own. Its polygons are
# copied into the top cell, so that no cell is added to the database's. The
# generator's two text labels (a registration note and the PDK version) are
# left out.
seal = db.Layout()
seal.read(args.seal)
seal_top = seal.top_cell()
for index in seal.layer_indexes():
    info = seal.get_info(index)
    if (info.layer, info.datatype) == (63, 0):
        continue
    polygons = db.Region(seal_top.begin_shapes_rec(index))
    top.shapes(layout.layer(info.layer, info.datatype)).insert(polygons)
    log(f"seal ring {info.layer}/{info.datatype}: {polygons.count()} polygons")

# The ring lies in its band at the die edge
die = seal_top.bbox()
inner = db.Region(die.enlarged(-round(args.seal_band * um), -round(args.seal_band * um)))
ring = db.Region()
for index in seal.layer_indexes():
    if seal.get_info(index).datatype == 0:
        ring += db.Region(seal_top.begin_shapes_rec(index))
if die != top.bbox() or not (ring & inner).is_empty():
    sys.exit(f"ERROR: the seal ring {die} is not in the {args.seal_band} um band of the die {top.bbox()}")

# Fill stays inside the ring, 5 um off its inner edge. Activ keeps 4.9 um from
# the ring's metal and Activ (Seal.b), and every other spacing is smaller.
seal_drawing = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged()
frame = seal_drawing.holes().sized(-5 * um)
if frame.is_empty():
    sys.exit("ERROR: the seal ring has no inner edge")

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
# No fill enters a cell's outline on the device layers. Kit macros, pad cells
# and bond pads get no fill on any layer. The I/O fillers and corner cells
# carry almost no Metal1 to Metal5, and their metal fill raises Metal2 by
# about five points of the die.
cells = db.Region()
hard = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        continue
    cells.insert(inst.bbox())
    if any(fnmatch.fnmatch(name, pattern) for pattern in args.hard):
        hard.insert(inst.bbox())
intruders = cells.not_inside(inner)
if not intruders.is_empty():
    sys.exit(f"ERROR: {intruders.count()} cells reach into the seal-ring band, the first at {intruders[0].bbox()}")
cells.merge()
hard.merge()
log(f"{cells.count()} cell areas, {hard.count()} of them hard")


# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------
# A pattern is a unit cell on a square pitch. Its shapes keep a margin to the
# pitch box, so that units abut with the spacings below. Each layer is filled
# twice, first with the coarse unit, then with the fine one in the rest.
def unit_cell(name, pitch, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    return cell, db.DBox(0, 0, pitch, pitch).to_itype(layout.dbu)


# Activ and GatPoly, as in the kit's own fill for Magic: the GatPoly bar
# crosses the Activ block and overhangs its sides by 0.2 um (GFil.j 0.18).
#   Activ 4.6 x 5.0 (AFil.a 5.0 max, AFil.a1 1.0 min), 1.6 and 2.0 apart
#   GatPoly 5.0 x 4.0 (GFil.a 5.0 max), 1.6 and 2.6 apart (GFil.c 0.8)
#   pitch 6.6, so 53% Activ and 46% GatPoly where the unit fits
# The fine unit is 2.0 x 2.4 Activ under a 2.4 x 1.4 bar on a 3.6 pitch.
feol_units = [
    unit_cell("FILL_FEOL_COARSE", 6.6, [((1, 22), (1.0, 0.8, 5.6, 5.8)),
                                        ((5, 22), (0.8, 1.3, 5.8, 5.3))]),
    unit_cell("FILL_FEOL_FINE", 3.6, [((1, 22), (0.8, 0.6, 2.8, 3.0)),
                                      ((5, 22), (0.6, 1.1, 3.0, 2.5))]),
]

# Metal1 to Metal5: squares of 4.0 um (MFil.a2 5.0 max) on a 5.6 pitch, 51%
# where they fit, and 1.6 um squares (MFil.a1 1.0 min) on a 2.4 pitch in the
# gaps. The pad ring carries about 80% on Metal3 to Metal5 and 10% on
# Metal2, so Metal3 to Metal5 take a 6.0 pitch (44%) to stay below the 60%
# global limit once the core is routed. Fill shapes are at least 0.8 um apart
# (MFil.b 0.42).
#
# TopMetal1 and TopMetal2: squares of 8.0 um (TM1Fil.a1 10.0 max) on an 11.4
# pitch, 49%, and 5.0 um squares (TM1Fil.a 5.0 min) on an 8.4 pitch. Fill
# shapes are 3.4 um apart (TM1Fil.b 3.0).
#
# The keep-out is the layer's own shapes grown by the fill spacing (MFil.c
# 0.42, TM1Fil.c 3.0), TRANS grown by MFil.d 1.0 or TM1Fil.d 4.9, and the
# kit's no-fill markers.
metal_layers = [
    # name        drawing   space  trans  pattern
    ("Metal1",    (8, 0),   0.42,  1.0,   "dense"),
    ("Metal2",    (10, 0),  0.42,  1.0,   "dense"),
    ("Metal3",    (30, 0),  0.42,  1.0,   "sparse"),
    ("Metal4",    (50, 0),  0.42,  1.0,   "sparse"),
    ("Metal5",    (67, 0),  0.42,  1.0,   "sparse"),
    ("TopMetal1", (126, 0), 3.0,   4.9,   "top"),
    ("TopMetal2", (134, 0), 3.0,   4.9,   "top"),
]
metal_patterns = {
    # name     coarse pitch and square           fine pitch and square
    "dense":  [(5.6,  (0.8, 0.8, 4.8, 4.8)),   (2.4, (0.4, 0.4, 2.0, 2.0))],
    "sparse": [(6.0,  (1.0, 1.0, 5.0, 5.0)),   (2.4, (0.4, 0.4, 2.0, 2.0))],
    "top":    [(11.4, (1.7, 1.7, 9.7, 9.7)),   (8.4, (1.7, 1.7, 6.7, 6.7))],
}

# ----------------------------------------------------------------------------
# Placing the fill
# ----------------------------------------------------------------------------
# Fill units go into a scratch cell. Flattening it drops the units, and its
# shapes are then moved into the top cell.
fill_counts = {}


# Each unit takes its origin from the lower left corner of the polygon it fills.
# The corner cells' diagonal edges leave polygon corners off the 5 nm drawing
# grid, so the region is shrunk by one grid step and snapped to it first.
GRID = round(0.005 * um)


def place_fill(allowed, units, label):
    scratch = layout.create_cell("FILL_SCRATCH")
    remaining = allowed.sized(-GRID).snapped(GRID, GRID)
    for cell, footprint in units:
        rest = db.Region()
        scratch.fill_region(remaining, cell.cell_index(), footprint, None, rest, db.Vector(), None)
        remaining = rest
    scratch.flatten(-1, True)
    for index in layout.layer_indexes():
        shapes = scratch.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            top.shapes(index).insert(shapes)
            fill_counts[(info.layer, info.datatype)] = fill_counts.get((info.layer, info.datatype), 0) + shapes.size()
            log(f"{label}: {shapes.size()} shapes on {info.layer}/{info.datatype}")
    layout.delete_cell(scratch.cell_index())


# Activ and GatPoly keep 1.1 um from every cell outline (AFil.c to GatPoly and
# Cont, AFil.d 1.0 to NWell, GFil.d and GFil.e 1.1), and the outline holds
# every device shape of the cell.
feol_allowed = frame - cells.sized(round(1.1 * um))
place_fill(feol_allowed, feol_units, "Activ and GatPoly")


# Metal keep-outs are taken in tiles from the flattened layout, on several
# threads.
def metal_allowed(drawing, space, trans_space):
    number = drawing[0]
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = layout.dbu
    processor.tile_size(250, 250)
    processor.tile_border(6, 6)
    for name, layer in (("metal", (number, 0)), ("pins", (number, 2)), ("nofill", (number, 23)),
                        ("trans", (26, 0)), ("blocked", (160, 0))):
        processor.input(name, layout, top.cell_index(), layout.layer(*layer))
    processor.input("frame", frame)
    processor.input("hard", hard)
    allowed = db.Region()
    processor.output("allowed", allowed)
    processor.var("space", round(space * um))
    processor.var("trans_space", round(trans_space * um))
    processor.queue("var keep = (metal + pins).sized(space) + trans.sized(trans_space) + nofill + blocked;"
                    "_output(allowed, (frame & _tile) - hard.sized(space) - keep)")
    processor.execute(f"keep-out {number}")
    return allowed.merged()


# Gap fill for Metal1 to Metal5, after the units. The routed core leaves many
# gaps of 1 to 2 um between wires, where no unit fits. What remains of the
# allowed region, 0.42 um off the units (MFil.b), is cut by a lattice of
# 4.78 um squares on a 5.2 pitch (MFil.a2 5.0 max) and opened by 1.0 um
# (MFil.a1). The opening is clipped to the room again, because sizing
# squares off the corners at the diagonal edges of the corner cells. It can
# also leave narrow necks and notches where the room narrows, so pieces
# under 1.0 um wide or 0.42 um apart are dropped. The tiles are whole
# lattice cells, and no piece crosses a tile edge.
# Only tiles whose coverage is still under 40% take gap fill, which keeps
# Metal3 to Metal5 clear of the 60% global limit (Mn.k).
GAP_PITCH = 5.2
GAP_SQUARE = 4.78
GAP_WIDTH = 1.0
GAP_SPACE = 0.42
GAP_TARGET = 0.40
lattice_x = db.Region()
lattice_y = db.Region()
for step in range(int(die.right * layout.dbu / GAP_PITCH) + 1):
    low = round(step * GAP_PITCH * um)
    high = low + round(GAP_SQUARE * um)
    lattice_x.insert(db.Box(low, die.bottom, high, die.top))
    lattice_y.insert(db.Box(die.left, low, die.right, high))
gap_lattice = lattice_x & lattice_y


def gap_fill(allowed, drawing, layer, label):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = layout.dbu
    processor.tile_origin(0, 0)
    processor.tile_size(50 * GAP_PITCH, 50 * GAP_PITCH)
    processor.tile_border(2, 2)
    processor.input("allowed", allowed)
    processor.input("lattice", gap_lattice)
    processor.input("metal", layout, top.cell_index(), layout.layer(*drawing))
    processor.input("fill", layout, top.cell_index(), layout.layer(*layer))
    pieces = db.Region()
    processor.output("pieces", pieces)
    processor.var("space", round(GAP_SPACE * um))
    processor.var("width", round(GAP_WIDTH * um))
    processor.var("half", round(GAP_WIDTH * um / 2))
    processor.var("target", GAP_TARGET)
    processor.queue("var covered = ((metal + fill) & _tile).merged.area;"
                    "var room = (allowed & _tile) - fill.sized(space);"
                    "var cut = room & lattice;"
                    "var open = cut.sized(-half).sized(half) & cut;"
                    "var marks = open.width_check(width).edges + open.space_check(space).edges;"
                    "_output(pieces, covered < target * _tile.area ? open.not_interacting(marks) : Region.new)")
    processor.execute(f"gap fill {layer[0]}")
    top.shapes(layout.layer(*layer)).insert(pieces)
    fill_counts[layer] = fill_counts.get(layer, 0) + pieces.count()
    log(f"{label} gaps: {pieces.count()} shapes on {layer[0]}/{layer[1]}")


for name, drawing, space, trans_space, pattern in metal_layers:
    allowed = metal_allowed(drawing, space, trans_space)
    units = [unit_cell(f"FILL_{name.upper()}_{step}", pitch, [((drawing[0], 22), box)])
             for step, (pitch, box) in enumerate(metal_patterns[pattern])]
    place_fill(allowed, units, name)
    if pattern != "top":
        gap_fill(allowed, drawing, (drawing[0], 22), name)

# A few units still land off the grid where a polygon's origin is taken from a
# diagonal edge, and those are dropped.
for (number, datatype) in list(fill_counts):
    shapes = top.shapes(layout.layer(number, datatype))
    kept = db.Region()
    dropped = 0
    for shape in shapes.each():
        polygon = shape.polygon
        if any(point.x % GRID or point.y % GRID for point in polygon.each_point_hull()):
            dropped += 1
        else:
            kept.insert(polygon)
    shapes.clear()
    shapes.insert(kept)
    fill_counts[(number, datatype)] -= dropped
    if dropped:
        log(f"{dropped} fill shapes off the {GRID} dbu grid dropped on {number}/{datatype}")

# ----------------------------------------------------------------------------
# Checks and density
# ----------------------------------------------------------------------------
# Device fill must lie outside every cell.
for layer in ((1, 22), (5, 22)):
    overlap = db.Region(top.shapes(layout.layer(*layer))) & cells
    if not overlap.is_empty():
        sys.exit(f"ERROR: {overlap.count()} fill shapes on {layer[0]}/{layer[1]} overlap a cell")


# Global density and the extremes of 800 um windows on a 400 um step. The
# kit's deck places its windows a little differently, so this is a guide.
class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = (area, (tile & die).area())


density_layers = [
    # name        layers                       min   max
    ("Activ",     [(1, 0), (1, 20), (1, 22)],  0.35, 0.55),
    ("GatPoly",   [(5, 0), (5, 22)],           0.15, 1.00),
    ("Metal1",    [(8, 0), (8, 22)],           0.35, 0.60),
    ("Metal2",    [(10, 0), (10, 22)],         0.35, 0.60),
    ("Metal3",    [(30, 0), (30, 22)],         0.35, 0.60),
    ("Metal4",    [(50, 0), (50, 22)],         0.35, 0.60),
    ("Metal5",    [(67, 0), (67, 22)],         0.35, 0.60),
    ("TopMetal1", [(126, 0), (126, 22)],       0.25, 0.70),
    ("TopMetal2", [(134, 0), (134, 22)],       0.25, 0.70),
]
processor = db.TilingProcessor()
processor.threads = args.threads
processor.dbu = layout.dbu
processor.tile_size(400, 400)
processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
processor.frame = die.to_dtype(layout.dbu)
receivers = []
for number, (_, layers, _, _) in enumerate(density_layers):
    for part, layer in enumerate(layers):
        processor.input(f"l{number}_{part}", layout, top.cell_index(), layout.layer(*layer))
    receivers.append(TileAreas())
    processor.output(f"a{number}", receivers[-1])
    total = " + ".join(f"l{number}_{part}" for part in range(len(layers)))
    processor.queue(f"_output(a{number}, (({total}) & _tile).area)")
processor.execute("density")

out_of_limits = []
print(f"{'layer':10s} {'global':>7s} {'windows':>15s}   limits")
for (name, _, low, high), receiver in zip(density_layers, receivers):
    areas = receiver.areas
    columns = 1 + max(ix for ix, _ in areas)
    rows = 1 + max(iy for _, iy in areas)
    total = sum(area for area, _ in areas.values()) / sum(tile for _, tile in areas.values())
    windows = []
    for ix in range(max(columns - 1, 1)):
        for iy in range(max(rows - 1, 1)):
            parts = [areas.get((ix + dx, iy + dy), (0, 0)) for dx in (0, 1) for dy in (0, 1)]
            windows.append(sum(area for area, _ in parts) / sum(tile for _, tile in parts))
    print(f"{name:10s} {100 * total:6.1f}% {100 * min(windows):6.1f}% {100 * max(windows):6.1f}%"
          f"   {100 * low:.0f}% to {100 * high:.0f}%")
    if not low <= total <= high:
        out_of_limits.append(name)
log(f"{sum(fill_counts.values())} fill shapes")

# The kit's deck judges density at sign-off; a miss here is reported, and the
# GDS is still written so that the deck and LVS can run on it.
layout.write(args.out)
log(f"wrote {args.out}")
if out_of_limits:
    print(f"WARNING: global density out of limits on {' '.join(out_of_limits)}")
