# ===========================================================================
# fill.py  Metal fill squares for the routed database
# ===========================================================================

import re

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Given by klayout -rd. KLayout ends with status 0 on sys.exit, whatever
# its argument, so every failure here raises instead.
in_file = globals()["gds"]
out_file = globals()["rects"]
def_file = globals()["def"]
top_name = globals()["top"]
macro_names = globals()["macros"].split()

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"fill: no top cell {top_name} in {in_file}")
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-9:
    raise RuntimeError(f"fill: database unit {dbu} um, the squares are written in nanometres")


def um(value):
    return int(round(value / dbu))


# ---------------------------------------------------------------------------
# Fill patterns
# ---------------------------------------------------------------------------

# Squares on one grid a layer, datatype 22, first large ones and then small
# ones in the gaps that are left. The kit's rules bound a Metal1 to Metal5
# filler to 1 to 5 um wide and 0.42 um from its neighbours and from drawn
# metal, and a TopMetal1 filler to 5 to 10 um wide and 3 um apart. Macros
# carry their own metal up to Metal4, so those layers skip them.
#
# The channel's routing leaves mostly narrow gaps on Metal2 to Metal5, so
# their small squares are of the least width and stand at the least spacing
# the rules allow, plus 30 nm. Larger ones left the centre window of the die
# under the 25% that the kit asks of every 800 um window.
#
# Metal1 has room only between the rails of filler cells, a band too low for
# squares on a free grid. Its small squares are set in the middle of each
# row instead, 0.67 um clear of the rails.
FILL_DATATYPE = 22

#         layer       gds  large gap   small gap   clearance  over macros  in rows
PATTERNS = [
    ("Metal1",     8,  3.0,  0.6,  2.0,  0.6,  0.6,  False,  True),
    ("Metal2",    10,  3.0,  0.6,  1.0,  0.45, 0.45, False,  False),
    ("Metal3",    30,  3.0,  0.6,  1.0,  0.45, 0.45, False,  False),
    ("Metal4",    50,  3.0,  0.6,  1.0,  0.45, 0.45, False,  False),
    ("Metal5",    67,  3.0,  0.6,  1.0,  0.45, 0.45, True,   False),
    ("TopMetal1", 126, 6.0,  3.0,  0.0,  0.0,  4.0,  True,   False),
]

# Distance from the outline, the keep-out edge included, so that the chip's
# wires at the pins and the monitor in the keep-out meet no block fill
EDGE_CLEARANCE = 3.0

# TopMetal2 belongs to the chip and holds nothing of the block
TOPMETAL2 = 134

# ---------------------------------------------------------------------------
# Shapes of the layout
# ---------------------------------------------------------------------------


def filled(number):
    index = layout.find_layer(number, FILL_DATATYPE)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


die = top.bbox()
boundary = layout.find_layer(189, 4)
if boundary is None or top.shapes(boundary).is_empty():
    raise RuntimeError("fill: no outline on the boundary layer 189/4")
outline = pya.Region(top.shapes(boundary)).merged()
area = outline.sized(-um(EDGE_CLEARANCE))

macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        macros.insert(instance.bbox())
if macros.is_empty():
    raise RuntimeError(f"fill: no instance of {' '.join(macro_names)}")

# The keep-out as the DEF has it, to hold the fill to
with open(def_file) as source:
    text = source.read()
scale = 1.0 / (int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1]) * dbu)
keepout = pya.Region()
for x0, y0, x1, y1 in re.findall(
        r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M):
    keepout.insert(pya.Box(*(int(round(int(value) * scale)) for value in (x0, y0, x1, y1))))
if keepout.is_empty():
    raise RuntimeError(f"fill: no keep-out blockage in {def_file}")

# Row origin and pitch, for the Metal1 squares between the rails
rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
if len(rows) < 2:
    raise RuntimeError(f"fill: no rows in {def_file}")
row_origin, row_pitch = (int(round(value * scale)) for value in (rows[0], rows[1] - rows[0]))

# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

# Over the whole die, keep-out included, as the kit's density deck measures
# a block without a prBoundary. Merged in tiles, which is much quicker than
# merging a layer flat.
TILE = 200.0


def layer_input(tiles, name, number, datatype):
    index = layout.find_layer(number, datatype)
    tiles.input(name, layout, top.cell_index(),
                index if index is not None else layout.layer(number, datatype))


def density(number):
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = 4
    tiles.tile_size(TILE, TILE)
    for datatype in (0, 2, FILL_DATATYPE):
        layer_input(tiles, f"metal{datatype}", number, datatype)
    pieces = pya.Region()
    tiles.output("pieces", pieces)
    tiles.queue("_output(pieces, (metal0 + metal2 + metal22).merged & _tile, true)")
    tiles.execute("density")
    pieces.merged_semantics = False
    return pieces.area() / die.area()


before = {name: density(number) for name, number, *_ in PATTERNS}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

def grid(size, gap, rows=False, offset=0):
    squares = pya.Region()
    pitch, width = um(size + gap), um(size)
    if rows:
        ys = [y + (row_pitch - width) // 2 for y in range(row_origin, die.top - row_pitch, row_pitch)]
    else:
        ys = range(die.bottom + pitch // 2 + offset, die.top - width, pitch)
    for x in range(die.left + pitch // 2 + offset, die.right - width, pitch):
        for y in ys:
            squares.insert(pya.Box(x, y, x + width, y + width))
    return squares


# The small squares are laid in passes on grids shifted along the diagonal,
# so that a gap narrower than two pitches still meets one of the grids. Each
# shift is rounded to the kit's 5 nm drawing grid, or every square of that
# pass breaks the off-grid rules.
SMALL_PASSES = 4
DRAWING_GRID = 0.005


def shift(pitch, step, passes):
    return um(round(pitch * step / passes / DRAWING_GRID) * DRAWING_GRID)

for name, number, large, large_gap, small, small_gap, clearance, over_macros, in_rows in PATTERNS:
    keep = area if over_macros else area - macros.sized(um(clearance))

    # In tiles on four threads. Each tile sees the shapes within its
    # border, which covers a square and its clearance.
    border = large + large_gap + clearance + 1.0

    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = 4
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(border, border)
    # The processor holds references, so the regions must outlive it
    large_grid = grid(large, large_gap)
    passes = 1 if in_rows or small == 0 else SMALL_PASSES
    small_grids = [grid(small, small_gap, in_rows, shift(small + small_gap, step, passes))
                   if small > 0 else pya.Region() for step in range(passes)]
    tiles.input("keep", keep)
    tiles.input("large", large_grid)
    for step, small_grid in enumerate(small_grids):
        tiles.input(f"small{step}", small_grid)
    for datatype in (0, 2):
        layer_input(tiles, f"metal{datatype}", number, datatype)
    tiles.var("clearance", um(clearance))
    tiles.var("gap", um(small_gap))
    squares = pya.Region()
    tiles.output("squares", squares)
    script = ["var free = keep - (metal0 + metal2).sized(clearance);",
              "var placed = large.inside(free);"]
    for step in range(passes):
        script.append(f"placed = placed + small{step}.inside(free - placed.sized(gap));")
    script.append("_output(squares, placed & _tile, true);")
    tiles.queue("\n".join(script))
    tiles.execute(f"fill {name}")
    squares.merge()

    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(squares)
    print(f"fill: {name:10s} {squares.count():8d} squares", flush=True)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

fill = pya.Region()
for name, number, *_ in PATTERNS:
    fill += filled(number)
if not (fill & keepout).is_empty():
    raise RuntimeError(f"fill: {(fill & keepout).count()} fill shapes lie in the keep-out")
if not (fill - outline).is_empty():
    raise RuntimeError(f"fill: {(fill - outline).count()} fill shapes lie outside the outline")
topmetal2 = layout.find_layer(TOPMETAL2, FILL_DATATYPE)
if topmetal2 is not None and not top.shapes(topmetal2).is_empty():
    raise RuntimeError("fill: TopMetal2 holds fill")

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

# One square a line, layer and corners in nanometres, for the router to
# place as fill shapes in the database
count = 0
with open(out_file, "w") as target:
    for name, number, *_ in PATTERNS:
        for polygon in filled(number).each():
            if not polygon.is_box():
                raise RuntimeError(f"fill: a {name} fill shape is not a rectangle")
            box = polygon.bbox()
            target.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1

print(f"{'layer':10s} {'before':>8s} {'after':>8s}")
for name, number, *_ in PATTERNS:
    print(f"{name:10s} {before[name] * 100:7.2f}% {density(number) * 100:7.2f}%")
print(f"fill: {count} squares in {out_file}")
