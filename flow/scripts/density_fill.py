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
parser.add_argument("--keepout-shapes", required=True)
parser.add_argument("--signal-space", default="1.0")
parser.add_argument("--clock-space", type=float, default=1.5)
parser.add_argument("--clock-cover", type=float, default=0.5)
parser.add_argument("--critical-space", type=float, default=1.0)
parser.add_argument("--critical-cover", type=float, default=0.5)
parser.add_argument("--margin", type=float, default=2.0)
parser.add_argument("--window-margin", type=float, default=0.5)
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
# Metal filler keeps 0.42 um to other filler (MFil.b), as the kit's own filler
# script does, and 0.42 um to drawn metal (MFil.c). It keeps --clock-space
# from clock wires and --critical-space from the wires of setup paths near
# the limit, and the layers above and below clock wires stay clear
# --clock-cover beyond their edges. Of the rest, filler FAR_SPACE from drawn
# metal, beyond the extractor's coupling range, is taken first, then filler
# within --signal-space of drawn metal, and last filler over or under a
# critical wire within --critical-cover of its edges, which only tiles of
# windows that can't reach their goal otherwise take. Activ filler
# keeps 1.0 um to other Activ filler (AFil.b), wider than the 0.42 um to
# drawn Activ (AFil.c1).
FILL_SPACE          = 0.42
FAR_SPACE           = 3.0
ACTIV_SPACE         = 0.42
ACTIV_FILL_SPACE    = 1.00
ACTIV_TO_GATE       = 1.10
ACTIV_TO_WELL       = 1.00
ACTIV_TO_TRANS      = 1.00
ACTIV_TO_PWELLBLOCK = 1.50
MACRO_MARGIN        = 1.20
OUTLINE_MARGIN      = 0.10
EDGE_MARGIN         = 1.00

# Density bars of the kit's deck (Mn.j, Mn.k, MFil.h, MFil.k), and the
# highest density that the filler brings a tile to
METAL_MIN           = 35.0
METAL_WINDOW_MIN    = 25.0
TILE_CAP            = 65.0

# Rectangles of 5 um at most (MFil.a2, AFil.a) and 1 um at least (MFil.a1,
# AFil.a1), largest first
SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.0, 1.0)]

# Ranks of a metal rectangle: 0 far from drawn metal, 1 within FAR_SPACE,
# 2 within --signal-space, 3 over or under a critical wire
LAST_RANK = 3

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

# Clock and critical wires of the database, layer by layer
KEEPOUT = {"clock": (args.clock_space, args.clock_cover), "critical": (args.critical_space, args.critical_cover)}
keepout_wires = {kind: {name: db.Region() for name in LAYERS} for kind in KEEPOUT}
with open(args.keepout_shapes) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in KEEPOUT or fields[1] not in LAYERS:
            sys.exit(f"fill: unreadable keep-out line '{line.strip()}'")
        left, bottom, right, top_edge = (int(round(float(value) / dbu)) for value in fields[2:])
        keepout_wires[fields[0]][fields[1]].insert(db.Box(left, bottom, right, top_edge))
if not sum(region.count() for region in keepout_wires["clock"].values()):
    sys.exit(f"fill: no clock wire in {args.keepout_shapes}")
METALS = [name for name in LAYERS if name != "Activ"]

# Spacing to signal wires, one value or LAYER=VALUE pairs
signal_space = {name: None for name in METALS}
for item in args.signal_space.split(","):
    name, _, value = item.rpartition("=")
    for layer_name in ([name] if name else METALS):
        if layer_name not in signal_space:
            sys.exit(f"fill: no metal layer {layer_name} in --signal-space")
        signal_space[layer_name] = float(value)
if None in signal_space.values():
    sys.exit(f"fill: --signal-space {args.signal_space} leaves a layer out")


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
# and the placed ones then block the next, smaller pass. The rectangles are
# then ranked by distance to drawn metal, so that a tile that needs only part
# of them takes the ones that couple least. Placing the far ones in passes of
# their own packed the rest so badly that Metal2 windows fell under 25%. The
# rectangles are placed through a
# scratch layout and copied flat into the top cell, so that the GDS holds no
# cell that the database does not. Free-form pieces of the free area were
# tried first and broke the kit's filler width and space rules (MFil.a1,
# MFil.b) at notches.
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


# Rectangles ranked by their distance to drawn metal, the furthest first.
# The first ring, if any, is the cover of the critical wires, whose
# rectangles come after all others.
def ranked(placed, rings):
    order = []
    rest = placed
    if len(rings) == 3:
        cover_rank = len(rings)
        order_last = [(box.left, box.bottom, box.right, box.top, cover_rank)
                      for box in (polygon.bbox() for polygon in placed.interacting(rings[0]).each())]
        rest = placed.not_interacting(rings[0])
        rings = rings[1:]
    else:
        order_last = []
    for ring, keep_out in enumerate(rings):
        outside = rest.not_interacting(keep_out)
        order += [(box.left, box.bottom, box.right, box.top, ring) for box in (polygon.bbox() for polygon in outside.each())]
        rest = rest.interacting(keep_out)
    order += [(box.left, box.bottom, box.right, box.top, len(rings)) for box in (polygon.bbox() for polygon in rest.each())]
    return order + order_last


def fill_tile(index):
    tile = tiles[index]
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
            rings = []
        else:
            # Macros are left unfilled on every layer
            metal = shapes_in(around, layer, DRAWING) + shapes_in(around, layer, PIN) + shapes_in(around, layer, SLIT)
            blocked = shapes_in(around, layer, FILLER).sized(um(FILL_SPACE))
            blocked += shapes_in(around, TRANS, DRAWING).sized(um(ACTIV_TO_TRANS))
            blocked += shapes_in(around, layer, NOFILL) + shapes_in(around, *NOMETALFILL)
            blocked += macros.sized(um(MACRO_MARGIN))
            level = METALS.index(name)
            covered_wires = db.Region()
            for kind, (space_to_wire, cover) in KEEPOUT.items():
                blocked += (keepout_wires[kind][name] & db.Region(around)).sized(um(space_to_wire))
                for neighbour in METALS[max(level - 1, 0):level + 2]:
                    if neighbour != name and cover > 0:
                        zone = (keepout_wires[kind][neighbour] & db.Region(around)).sized(um(cover))
                        if kind == "critical":
                            covered_wires += zone
                        else:
                            blocked += zone
            space = FILL_SPACE
            blocked += metal.sized(um(FILL_SPACE))
            rings = [covered_wires, metal.sized(um(FAR_SPACE)), metal.sized(um(signal_space[name]))]
        area = db.Region(tile.enlarged(-um(space / 2), -um(space / 2)) & inside) - blocked
        material = (shapes_in(around, layer, DRAWING) + shapes_in(around, layer, FILLER)) & db.Region(tile)
        material.merge()
        needed = tile.area() if name == "Activ" else TILE_CAP / 100.0 * tile.area() - material.area()
        order = ranked(fill_rectangles(area, space, needed), rings) if needed > 0 else []
        covered = [material.area()]
        covered += [(material & db.Region(window)).area() if window.overlaps(tile) else 0 for window in windows]
        result[name] = (order, covered)
    return index, result


# =============================================================================
# Tiles
# =============================================================================
log(f"{len(tiles)} tiles of {TILE:.0f} um on {args.jobs} processes")
candidates = {name: [] for name in LAYERS}
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    for done, (index, result) in enumerate(pool.imap_unordered(fill_tile, range(len(tiles)), chunksize=2), 1):
        for name, (order, covered) in result.items():
            candidates[name].append((tiles[index], order, covered))
        if done % 50 == 0:
            log(f"{done} of {len(tiles)} tiles")


# =============================================================================
# Density targets
# =============================================================================
# A metal tile takes filler until it reaches the layer's tile target, or as
# far as its room allows. The target is the lowest that brings the layer to
# METAL_MIN plus --margin and every window to METAL_WINDOW_MIN plus
# --window-margin, so that a tile is filled no further than its windows need.
def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def selection(order, material, tile_area, target, ring_limit=2):
    needed = target / 100.0 * tile_area - material
    chosen = []
    total = 0
    for box in order:
        if total >= needed:
            break
        if box[4] <= ring_limit:
            chosen.append(box)
            total += area_of(box)
    return chosen


def clipped(box, window):
    width = min(box[2], window.right) - max(box[0], window.left)
    height = min(box[3], window.top) - max(box[1], window.bottom)
    return width * height if width > 0 and height > 0 else 0


# The search shares a tile's filler out to its windows by overlapped area,
# and the result is then counted rectangle by rectangle.
def densities(name, target, limits, exact=False):
    layer_area = 0
    window_areas = [0] * len(windows)
    for index, (tile, order, covered) in enumerate(candidates[name]):
        chosen = selection(order, covered[0], tile.area(), target, limits[index]) if name != "Activ" else order
        added = sum(area_of(box) for box in chosen)
        layer_area += covered[0] + added
        for number, window in enumerate(windows):
            if window.overlaps(tile):
                if exact:
                    share = sum(clipped(box, window) for box in chosen)
                else:
                    share = added * (tile & window).area() / tile.area()
                window_areas[number] += covered[number + 1] + share
    return (100.0 * layer_area / outline.area(),
            [100.0 * area / window.area() for window, area in zip(windows, window_areas)])


# Filler within --signal-space of drawn metal is taken only in the tiles of
# windows that can't reach their goal without it at any tile target.
targets = {}
limits = {}
short = []
for name in METALS:
    goal = (METAL_MIN + args.margin, METAL_WINDOW_MIN + args.window_margin)
    limit = [1] * len(candidates[name])
    for ring in range(LAST_RANK + 1):
        density, window_density = densities(name, TILE_CAP, [ring] * len(limit))
        log(f"{name} at the cap with filler of rank {ring} or lower: {density:.2f}%, "
            f"worst window {min(window_density):.2f}%")
    target = goal[0]
    exact = False
    while target <= TILE_CAP:
        density, window_density = densities(name, target, limit, exact)
        low = [window for window, value in zip(windows, window_density) if value < goal[1]]
        if density >= goal[0] and not low:
            if exact:
                break
            exact = True
            continue
        if target + 0.5 <= TILE_CAP:
            target += 0.5
            continue
        widened = [index for index, (tile, order, covered) in enumerate(candidates[name])
                   if limit[index] < LAST_RANK and (density < goal[0] or any(window.overlaps(tile) for window in low))]
        if not widened:
            target += 0.5
            continue
        for index in widened:
            limit[index] += 1
        target = goal[0]
        exact = False
    else:
        short.append(f"fill: {name} reaches only {density:.2f}% (worst window {min(window_density):.2f}%) at the "
                     f"cap of {TILE_CAP:.0f}%, under {goal[0]:.1f}% and {goal[1]:.1f}%")
    targets[name] = target
    limits[name] = limit
if short:
    sys.exit("\n".join(short))

shapes = {name: [] for name in LAYERS}
for name in LAYERS:
    for index, (tile, order, covered) in enumerate(candidates[name]):
        shapes[name] += order if name == "Activ" else selection(order, covered[0], tile.area(), targets[name],
                                                               limits[name][index])
    region = top.shapes(layout.layer(LAYERS[name], FILLER))
    for box in shapes[name]:
        region.insert(db.Box(*box[:4]))


# =============================================================================
# Density after fill
# =============================================================================
# The last three columns split the added area by its distance to drawn metal.
lines = [f"{'layer':<8} {'target':>7} {'shapes':>8} {'added_um2':>10} {'density':>8} {'worst_window':>13} "
         f"{'far_pct':>8} {'signal_pct':>11} {'minimum_pct':>12} {'cover_pct':>10}"]
for name in LAYERS:
    added = sum(area_of(box) for box in shapes[name]) * dbu * dbu
    rings = [sum(area_of(box) for box in shapes[name] if box[4] == ring) * dbu * dbu for ring in range(LAST_RANK + 1)]
    shares = [f"{100.0 * area / added:.1f}" if added else "0.0" for area in rings]
    target = f"{targets[name]:.1f}%" if name in targets else "all"
    density, window_density = densities(name, targets.get(name, 0.0), limits.get(name, [LAST_RANK] * len(tiles)),
                                        exact=True)
    worst = min(window_density)
    lines.append(f"{name:<8} {target:>7} {len(shapes[name]):>8} {added:>10.0f} {density:>7.2f}% {worst:>12.2f}% "
                 f"{shares[0]:>8} {shares[1]:>11} {shares[2]:>12} {shares[3]:>10}")
print("\n".join(lines), flush=True)
if args.report:
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

# =============================================================================
# Output
# =============================================================================
layout.write(args.out)
log(f"written {args.out}")
