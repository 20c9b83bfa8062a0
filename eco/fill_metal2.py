# ===========================================================================
# fill_metal2.py  Denser Metal2 fill for the ECO layout
# ===========================================================================
#
# The main flow's fill script lays its Metal2 squares in four passes on
# grids shifted along the diagonal. On release 1.3's layout that left every
# 800 um window at 25.67% of Metal2 or more; the ECO's new wires and cells
# took the window from (800, 400) to (1,600, 1,200) down to 24.94%, under
# the 25% of the kit's rule M2Fil.h. This script keeps every square of the
# main fill and adds Metal2 squares of the same size and spacing on eight
# more grids, shifted by odd eighths of the pitch along the diagonal and the
# anti-diagonal, in the gaps that the first passes left. It writes the main
# fill's squares unchanged, then the new ones, in the same format.

import re

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Given by klayout -rd. KLayout ends with status 0 on sys.exit, whatever
# its argument, so every failure here raises instead.
in_file = globals()["gds"]
base_file = globals()["base"]
out_file = globals()["rects"]
def_file = globals()["def"]
top_name = globals()["top"]
macro_names = globals()["macros"].split()

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"fill metal2: no top cell {top_name} in {in_file}")
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-9:
    raise RuntimeError(f"fill metal2: database unit {dbu} um, the squares are written in nanometres")


def um(value):
    return int(round(value / dbu))


# ---------------------------------------------------------------------------
# Pattern
# ---------------------------------------------------------------------------

# The main fill's small Metal2 squares: 1.0 um wide, 0.45 um from one
# another and from drawn metal (the kit asks 1 um and 0.42 um), and 0.45 um
# clear of the macros, which carry their own Metal2. The eight new grids
# sit between the main fill's four diagonal shifts of a quarter pitch.
LAYER = "Metal2"
GDS_LAYER = 10
FILL_DATATYPE = 22
SIZE = 1.0
GAP = 0.45
CLEARANCE = 0.45
EDGE_CLEARANCE = 3.0
DRAWING_GRID = 0.005
TILE = 200.0

pitch_um = SIZE + GAP
EIGHTHS = [1, 3, 5, 7]


def on_grid(value):
    return um(round(value / DRAWING_GRID) * DRAWING_GRID)


SHIFTS = []
for eighth in EIGHTHS:
    offset = pitch_um * eighth / 8
    SHIFTS.append((on_grid(offset), on_grid(offset)))
for eighth in EIGHTHS:
    offset = pitch_um * eighth / 8
    SHIFTS.append((on_grid(offset), on_grid(pitch_um - offset)))

# ---------------------------------------------------------------------------
# Shapes of the layout
# ---------------------------------------------------------------------------

die = top.bbox()
boundary = layout.find_layer(189, 4)
if boundary is None or top.shapes(boundary).is_empty():
    raise RuntimeError("fill metal2: no outline on the boundary layer 189/4")
outline = pya.Region(top.shapes(boundary)).merged()

macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        macros.insert(instance.bbox())
if macros.is_empty():
    raise RuntimeError(f"fill metal2: no instance of {' '.join(macro_names)}")

with open(def_file) as source:
    text = source.read()
scale = 1.0 / (int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1]) * dbu)
keepout = pya.Region()
for x0, y0, x1, y1 in re.findall(
        r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M):
    keepout.insert(pya.Box(*(int(round(int(value) * scale)) for value in (x0, y0, x1, y1))))
if keepout.is_empty():
    raise RuntimeError(f"fill metal2: no keep-out blockage in {def_file}")

keep = (outline.sized(-um(EDGE_CLEARANCE)) - keepout.sized(um(EDGE_CLEARANCE))
        - macros.sized(um(CLEARANCE)))

# The main fill's squares, every layer kept as read
base_lines = []
existing = pya.Region()
line_format = re.compile(r"^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
with open(base_file) as source:
    for number, line in enumerate(source, 1):
        line = line.rstrip("\n")
        match = line_format.match(line)
        if match is None:
            raise RuntimeError(f"fill metal2: {base_file} line {number} is not a fill square: {line!r}")
        base_lines.append(line)
        if match[1] == LAYER:
            existing.insert(pya.Box(*(int(value) for value in match.groups()[1:])))
if existing.is_empty():
    raise RuntimeError(f"fill metal2: {base_file} holds no {LAYER} square")

# ---------------------------------------------------------------------------
# Density of a window, drawn metal and fill merged
# ---------------------------------------------------------------------------


def metal_index(datatype):
    index = layout.find_layer(GDS_LAYER, datatype)
    return index if index is not None else layout.layer(GDS_LAYER, datatype)


def layer_density(fill):
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = 4
    tiles.tile_size(TILE, TILE)
    for datatype in (0, 2):
        tiles.input(f"metal{datatype}", layout, top.cell_index(), metal_index(datatype))
    tiles.input("fill", fill)
    pieces = pya.Region()
    tiles.output("pieces", pieces)
    tiles.queue("_output(pieces, (metal0 + metal2 + fill).merged & _tile, true)")
    tiles.execute("density")
    pieces.merged_semantics = False
    return pieces.area() / die.area()


before = layer_density(existing)

# ---------------------------------------------------------------------------
# New squares
# ---------------------------------------------------------------------------


def grid(dx, dy):
    squares = pya.Region()
    pitch, width = um(pitch_um), um(SIZE)
    for x in range(die.left + pitch // 2 + dx, die.right - width, pitch):
        for y in range(die.bottom + pitch // 2 + dy, die.top - width, pitch):
            squares.insert(pya.Box(x, y, x + width, y + width))
    return squares


border = SIZE + GAP + CLEARANCE + 1.0
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.threads = 4
tiles.tile_size(TILE, TILE)
tiles.tile_border(border, border)
# The processor holds references, so the regions must outlive it
grids = [grid(dx, dy) for dx, dy in SHIFTS]
tiles.input("keep", keep)
tiles.input("existing", existing)
for step, squares in enumerate(grids):
    tiles.input(f"grid{step}", squares)
for datatype in (0, 2):
    tiles.input(f"metal{datatype}", layout, top.cell_index(), metal_index(datatype))
tiles.var("clearance", um(CLEARANCE))
tiles.var("gap", um(GAP))
added = pya.Region()
tiles.output("added", added)
script = ["var free = keep - (metal0 + metal2).sized(clearance) - existing.sized(gap);",
          "var placed = grid0.inside(free);"]
for step in range(1, len(grids)):
    script.append(f"placed = placed + grid{step}.inside(free - placed.sized(gap));")
script.append("_output(added, placed & _tile, true);")
tiles.queue("\n".join(script))
tiles.execute("fill Metal2")
added.merge()

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every new square whole, of the pattern's size, clear of the main fill,
# the drawn metal, the macros, the keep-out and the outline's edge
for polygon in added.each():
    box = polygon.bbox()
    if not polygon.is_box() or box.width() != um(SIZE) or box.height() != um(SIZE):
        raise RuntimeError(f"fill metal2: a new square is not {SIZE} um square: {box}")
if added.count() == 0:
    raise RuntimeError("fill metal2: no new square was placed")
if not added.interacting(existing.sized(um(GAP) - 1)).is_empty():
    raise RuntimeError("fill metal2: a new square stands within the gap of a main fill square")
if not added.interacting(macros.sized(um(CLEARANCE) - 1)).is_empty():
    raise RuntimeError("fill metal2: a new square stands within the clearance of a macro")
if not (added & keepout.sized(um(EDGE_CLEARANCE) - 1)).is_empty():
    raise RuntimeError("fill metal2: a new square lies in the keep-out")
if not (added - outline.sized(-um(EDGE_CLEARANCE))).is_empty():
    raise RuntimeError("fill metal2: a new square lies outside the outline's clearance")
metal = pya.Region()
for datatype in (0, 2):
    metal.insert(top.begin_shapes_rec(metal_index(datatype)))
if not added.interacting(metal.sized(um(CLEARANCE) - 1)).is_empty():
    raise RuntimeError("fill metal2: a new square stands within the clearance of drawn Metal2")

after = layer_density(existing + added)

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

with open(out_file, "w") as target:
    for line in base_lines:
        target.write(line + "\n")
    for polygon in added.each():
        box = polygon.bbox()
        target.write(f"{LAYER} {box.left} {box.bottom} {box.right} {box.top}\n")

print(f"fill metal2: {existing.count()} squares of the main fill, {added.count()} added")
print(f"fill metal2: {LAYER} {before * 100:.2f}% before, {after * 100:.2f}% after, over the die")
print(f"fill metal2: {len(base_lines) + added.count()} squares in {out_file}")
