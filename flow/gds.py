# ===========================================================================
# gds.py  Final DEF merged with the kit's cell and SRAM layouts
# ===========================================================================

import re

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Given by klayout -rd. KLayout ends with status 0 on sys.exit, whatever
# its argument, so every failure here raises instead.
def_file = globals()["def"]
out_file = globals()["gds"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
map_file = globals()["map"]
top_name = globals()["top"]

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

library = pya.Layout()
for path in cell_files:
    library.read(path)

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

# Wires, vias, pins, their labels and the metal fill come through the kit's
# layer map. Pins are drawn on the metal and on its pin purpose, labelled
# with the port name, so that the chip can connect to them. Outlines,
# blockages and the keep-out obstruction are left out: they are no mask
# shapes.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layouts = [library]
config.macro_resolution_mode = 2
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"gds: no top cell {top_name} in {def_file}")

# Every placed master must have come from the kit's layouts
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
if empty:
    raise RuntimeError(f"gds: no layout for {len(empty)} masters, first {empty[0]}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    raise RuntimeError(f"gds: top cells {tops}, expected only {top_name}")

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The die area comes in as one rectangle on the boundary layer. The hard
# placement blockages of the DEF are the keep-out, which holds nothing of
# the block, so the outline is drawn around it.
with open(def_file) as source:
    text = source.read()
keepout = pya.Region()
for x0, y0, x1, y1 in re.findall(
        r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M):
    keepout.insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

boundary = layout.find_layer(189, 4)
if boundary is None:
    raise RuntimeError("gds: no die area on the boundary layer 189/4")
outline = pya.Region(top.shapes(boundary)) - keepout
top.shapes(boundary).clear()
top.shapes(boundary).insert(outline)

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

layout.write(out_file)

instances = sum(1 for _ in top.each_inst())
print(f"gds: {out_file}, {instances} instances, {layout.cells()} cells")
