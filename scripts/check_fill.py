# ===========================================================================
# check_fill.py  Metal fill of the GDS against the database's
# ===========================================================================

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Given by klayout -rd. KLayout ends with status 0 on sys.exit, whatever
# its argument, so a failure raises instead.
gds_file = globals()["gds"]
rects_file = globals()["rects"]
top_name = globals()["top"]

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"check_fill: no top cell {top_name} in {gds_file}")
if abs(layout.dbu - 0.001) > 1e-9:
    raise RuntimeError(f"check_fill: database unit {layout.dbu} um, the squares are in nanometres")
die = top.bbox()

FILL_DATATYPE = 22
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
ACTIV = ("Activ", 1)
GATPOLY = ("GatPoly", 5)

# ---------------------------------------------------------------------------
# Fill of the database against fill of the GDS
# ---------------------------------------------------------------------------

expected = {name: pya.Region() for name, _ in METALS}
with open(rects_file) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in expected:
            raise RuntimeError(f"check_fill: cannot read the line '{line.strip()}'")
        expected[fields[0]].insert(pya.Box(*(int(value) for value in fields[1:])))

failures = 0
print(f"{'layer':10s} {'database':>9s} {'GDS':>9s} {'differ':>7s}")
for name, number in METALS:
    index = layout.find_layer(number, FILL_DATATYPE)
    drawn = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    differ = (drawn ^ expected[name]).count()
    print(f"{name:10s} {expected[name].count():9d} {drawn.count():9d} {differ:7d}")
    if differ or drawn.count() != expected[name].count():
        failures += 1
for name, number in [ACTIV]:
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is not None and not top.shapes(index).is_empty():
        print(f"FAIL {name} holds fill shapes")
        failures += 1

# ---------------------------------------------------------------------------
# Densities
# ---------------------------------------------------------------------------

# Over the die and in windows of 800 um stepped by 400 um from the lower
# left corner, with one more row and column flush with the upper and right
# edges, as the kit's density rules lay them out
WINDOW = 800.0
STEP = 400.0
TILE = 200.0


def um(value):
    return int(round(value / layout.dbu))


def pieces(number, datatypes):
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = 4
    tiles.tile_size(TILE, TILE)
    names = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        tiles.input(f"shapes{datatype}", layout, top.cell_index(), index)
        names.append(f"shapes{datatype}")
    result = pya.Region()
    if not names:
        return result
    tiles.output("pieces", result)
    tiles.queue(f"_output(pieces, ({' + '.join(names)}).merged & _tile, true)")
    tiles.execute("density")
    result.merged_semantics = False
    return result


def origins(start, length):
    count = max(1 + int((length - um(WINDOW)) // um(STEP)), 1)
    values = [start + index * um(STEP) for index in range(count)]
    if values[-1] + um(WINDOW) < start + length:
        values.append(start + length - um(WINDOW))
    return values


windows = [pya.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in origins(die.left, die.width()) for y in origins(die.bottom, die.height())]

print(f"{'layer':10s} {'die':>7s} {'lowest window':>14s} {'at (um)':>18s}")
for name, number in METALS[:-1] + [ACTIV, GATPOLY]:
    datatypes = (0, 2, 20, FILL_DATATYPE) if name == "Activ" else (0, 2, FILL_DATATYPE)
    shapes = pieces(number, datatypes)
    total = shapes.area() / die.area()
    lowest = min(windows, key=lambda box: (shapes & pya.Region(box)).area())
    share = (shapes & pya.Region(lowest)).area() / lowest.area()
    print(f"{name:10s} {total * 100:6.2f}% {share * 100:13.2f}% "
          f"({lowest.left * layout.dbu:7.2f}, {lowest.bottom * layout.dbu:7.2f})")
    if name == "Activ":
        for box in windows:
            value = (shapes & pya.Region(box)).area() / box.area()
            print(f"window Activ ({box.left * layout.dbu:7.2f}, {box.bottom * layout.dbu:7.2f}) "
                  f"{value * 100:6.2f}%")

print(f"check_fill: {'PASS' if failures == 0 else 'FAIL'}, {failures} layers differ")
