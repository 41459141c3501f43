# -----------------------------------------------------------------------------
# density_fill.py  Activ and metal filler shapes on the final GDS
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="toe")
parser.add_argument("--metal-space", type=float, default=0.42)
parser.add_argument("--target", type=float, default=0.40)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--report", default=None)
args = parser.parse_args()

# =============================================================================
# Layers (GDS layer, datatype)
# =============================================================================
DRAWING     = 0
PIN         = 2
FILLER      = 22
NOFILL      = 23
SLIT        = 24

ACTIV       = 1
GATPOLY     = 5
CONT        = 6
TRANS       = 26
NWELL       = 31
NBULAY      = 32
PWELLBLOCK  = (46, 21)
NOMETALFILL = (160, 0)
PRBOUNDARY  = 189

LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# =============================================================================
# Rules
# =============================================================================
# The metal filler keeps 0.42 um to metal and to other filler (MFil.b, c),
# as the kit's own filler script does. Activ filler keeps 1.0 um to other
# Activ filler (AFil.b), wider than the 0.42 um to drawn Activ (AFil.c1).
FILL_SPACE          = 0.42
ACTIV_SPACE         = 0.42
ACTIV_FILL_SPACE    = 1.00
ACTIV_TO_GATE       = 1.10
ACTIV_TO_WELL       = 1.00
ACTIV_TO_TRANS      = 1.00
ACTIV_TO_PWELLBLOCK = 1.50
MACRO_MARGIN        = 1.20
OUTLINE_MARGIN      = 0.10
EDGE_MARGIN         = 1.00

# Rectangles of 5 um at most (MFil.a2, AFil.a) and 1 um at least (MFil.a1,
# AFil.a1), largest first
SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.0, 1.0)]

# Tiles are filled one by one, each from the shapes around it
TILE   = 100.0
HALO   = 3.0
WINDOW = 800.0
STEP   = 400.0

started = time.time()


def log(message):
    print(f"fill: {message}  ({time.time() - started:.0f} s)", flush=True)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no top cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def index_of(layer, datatype):
    return layout.find_layer(layer, datatype)


def shapes_in(box, layer, datatype):
    index = index_of(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


# =============================================================================
# Outline and windows
# =============================================================================
boundary_index = index_of(PRBOUNDARY, DRAWING)
outline = top.bbox()
if boundary_index is not None and not top.bbox_per_layer(boundary_index).empty():
    outline = top.bbox_per_layer(boundary_index)
inside = outline.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN))
width = outline.width() * dbu
height = outline.height() * dbu


# The kit's deck steps 800 um windows by 400 um from the lower left corner,
# and adds a row and a column ending on the top and right edges.
def starts(length):
    points = [index * STEP for index in range(max(int((length - WINDOW) // STEP) + 1, 1))]
    if length > points[-1] + WINDOW:
        points.append(max(length - WINDOW, 0.0))
    return points


windows = [db.Box(outline.left + um(x), outline.bottom + um(y),
                  outline.left + um(min(x + WINDOW, width)), outline.bottom + um(min(y + WINDOW, height)))
           for x in starts(width) for y in starts(height)]

tiles = []
for x in range(outline.left, outline.right, um(TILE)):
    for y in range(outline.bottom, outline.top, um(TILE)):
        tiles.append(db.Box(x, y, min(x + um(TILE), outline.right), min(y + um(TILE), outline.top)))


# =============================================================================
# Fill of one region
# =============================================================================
# Each pass places rectangles of one size on a grid through what is free,
# and the placed ones then block the next, smaller pass. Metal passes stop
# once the tile reaches the target density, to keep the added coupling no
# higher than needed. The rectangles are placed through a scratch layout and
# copied flat into the top cell, so that the GDS holds no cell that the
# database does not. Free-form pieces of the free area were tried first and
# broke the kit's filler width and space rules (MFil.a1, MFil.b) at notches.
def fill_rectangles(free, space, needed):
    scratch = db.Layout()
    scratch.dbu = dbu
    scratch_layer = scratch.layer(1, 0)
    placed = db.Region()
    for width, height in SIZES:
        if placed.area() >= needed:
            break
        shape = db.Box(um(space / 2), um(space / 2), um(space / 2 + width), um(space / 2 + height))
        footprint = db.Box(0, 0, um(width + space), um(height + space))
        unit = scratch.create_cell("unit")
        unit.shapes(scratch_layer).insert(shape)
        target = scratch.create_cell("target")
        open_area = free - placed.sized(um(space))
        target.fill_region(open_area.sized(um(space / 2)), unit.cell_index(), footprint, None)
        added = db.Region(target.begin_shapes_rec(scratch_layer))
        placed += added.inside(open_area)
    return placed


def fill_tile(tile):
    around = tile.enlarged(um(HALO), um(HALO))

    cells = db.Region()
    macros = db.Region()
    for instance in top.each_overlapping_inst(around):
        cells.insert(instance.bbox())
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())

    result = {}
    for name, layer in LAYERS.items():
        if name == "Activ":
            # Activ filler is a device layer, so it goes only where no cell
            # is. A cell's box holds every shape of the cell, wells too.
            blocked = cells.sized(um(OUTLINE_MARGIN))
            blocked += shapes_in(around, ACTIV, DRAWING).sized(um(ACTIV_SPACE))
            blocked += shapes_in(around, ACTIV, FILLER).sized(um(ACTIV_FILL_SPACE))
            blocked += (shapes_in(around, GATPOLY, DRAWING) + shapes_in(around, CONT, DRAWING)).sized(um(ACTIV_TO_GATE))
            blocked += (shapes_in(around, NWELL, DRAWING) + shapes_in(around, NBULAY, DRAWING)).sized(um(ACTIV_TO_WELL))
            blocked += shapes_in(around, TRANS, DRAWING).sized(um(ACTIV_TO_TRANS))
            blocked += shapes_in(around, *PWELLBLOCK).sized(um(ACTIV_TO_PWELLBLOCK))
            blocked += shapes_in(around, ACTIV, NOFILL)
            space = ACTIV_FILL_SPACE
        else:
            # Macros are left unfilled on every layer
            metal = shapes_in(around, layer, DRAWING) + shapes_in(around, layer, PIN) + shapes_in(around, layer, SLIT)
            blocked = metal.sized(um(args.metal_space))
            blocked += shapes_in(around, layer, FILLER).sized(um(FILL_SPACE))
            blocked += shapes_in(around, TRANS, DRAWING).sized(um(ACTIV_TO_TRANS))
            blocked += shapes_in(around, layer, NOFILL) + shapes_in(around, *NOMETALFILL)
            blocked += macros.sized(um(MACRO_MARGIN))
            space = FILL_SPACE
        area = db.Region(tile.enlarged(-um(space / 2), -um(space / 2)) & inside)
        material = (shapes_in(around, layer, DRAWING) + shapes_in(around, layer, FILLER)) & db.Region(tile)
        material.merge()
        needed = tile.area() if name == "Activ" else args.target * tile.area() - material.area()
        placed = fill_rectangles(area - blocked, space, needed) if needed > 0 else db.Region()
        material = (material + placed).merged()
        covered = [material.area()]
        covered += [(material & db.Region(window)).area() if window.overlaps(tile) else 0 for window in windows]
        result[name] = ([str(polygon) for polygon in placed.each()], covered)
    return result


# =============================================================================
# Tiles
# =============================================================================
log(f"{len(tiles)} tiles of {TILE:.0f} um on {args.jobs} processes")
covered = {name: [0] * (len(windows) + 1) for name in LAYERS}
shapes = {name: [] for name in LAYERS}
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    for done, result in enumerate(pool.imap_unordered(fill_tile, tiles, chunksize=2), 1):
        for name, (boxes, areas) in result.items():
            shapes[name].extend(boxes)
            covered[name] = [a + b for a, b in zip(covered[name], areas)]
        if done % 50 == 0:
            log(f"{done} of {len(tiles)} tiles")

for name, layer in LAYERS.items():
    target = top.shapes(layout.layer(layer, FILLER))
    for polygon in shapes[name]:
        target.insert(db.Polygon.from_s(polygon))

# =============================================================================
# Density after fill
# =============================================================================
lines = [f"{'layer':<8} {'shapes':>8} {'added_um2':>10} {'density':>8} {'worst_window':>13}"]
for name in LAYERS:
    added = sum(db.Polygon.from_s(polygon).area() for polygon in shapes[name]) * dbu * dbu
    density = 100.0 * covered[name][0] / outline.area()
    worst = min(100.0 * area / window.area() for window, area in zip(windows, covered[name][1:]))
    lines.append(f"{name:<8} {len(shapes[name]):>8} {added:>10.0f} {density:>7.2f}% {worst:>12.2f}%")
print("\n".join(lines), flush=True)
if args.report:
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

# =============================================================================
# Output
# =============================================================================
layout.write(args.out)
log(f"written {args.out}")
