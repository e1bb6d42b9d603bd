# ==============================================================================
# gds_finish.py
# Activ and GatPoly fill outside the cell outlines, and a second metal fill
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# One 5 um tile holds an Activ square and two GatPoly bars (um, from its
# lower left corner), after the kit's own fill pattern.
TILE_PITCH     = 5.0
ACTIV_BOX      = (0.3, 0.0, 3.7, 3.4)
GATPOLY_BOXES  = [(0.0, 1.0, 4.0, 2.4), (0.0, 3.5, 4.0, 4.9)]
CELL_CLEARANCE = 1.1

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region_of(layer):
    return db.Region(top.begin_shapes_rec(layout.layer(*layer)))


# ------------------------------------------------------------------------------
# Fill area
# ------------------------------------------------------------------------------

seal = region_of(EDGE_SEAL).merged()
inside = seal.holes()
if inside.is_empty():
    sys.exit("no seal ring in the top cell")

# Every placed cell keeps its own front end, I/O fillers and row fill cells
# too, since they hold Activ and NWell. Only the seal ring, the via cells and
# the metal fill cells are left out.
no_keep_out = re.compile(r"^(VIA_|sealring$|cfp_fill_)|_FILL_CELL$")
outlines = db.Region()
for instance in top.each_inst():
    if not no_keep_out.search(layout.cell(instance.cell_index).name):
        outlines.insert(instance.bbox())
outlines.merge()
keep_out = outlines.sized(um(CELL_CLEARANCE))

# The seal ring holds Activ and pSD, so it gets the same clearance.
free = (inside.sized(-um(CELL_CLEARANCE)) - keep_out).merged()

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# A GatPoly bar that lands on Activ fill must cross it with an end cap
# (GFil.j), so the lower bar spans the square with 0.3 um to spare on each
# side and the upper bar lies in the gap above it.
tile = layout.create_cell("cfp_fill_front")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*ACTIV_BOX).to_itype(dbu))
for box in GATPOLY_BOXES:
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*box).to_itype(dbu))
footprint = db.Box(0, 0, um(TILE_PITCH), um(TILE_PITCH))

top.fill_region(free, tile.cell_index(), footprint, db.Point(0, 0))

# ------------------------------------------------------------------------------
# Second metal fill
# ------------------------------------------------------------------------------

# The kit's metal fill keeps 1.5 to 2 um between its squares, so between the
# routed wires of the logic area it fits few of them, and 30 windows of
# 800 um on Metal2 to Metal5 stayed under the 25% minimum (MxFil.h, flow run
# 16). A second pass puts 1 um squares 0.6 um apart into the space that is
# left, 0.42 um or more from any other shape of the layer (MxFil.c), and
# stays out of the macros and I/O cells, whose own layouts it does not know.
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
FILL_METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
METAL_SQUARE = 1.0
METAL_PITCH = 1.6
METAL_CLEARANCE = 0.42
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

HARD_BLOCK_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
hard_blocks = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(HARD_BLOCK_CELLS):
        hard_blocks.insert(instance.bbox())
hard_blocks.merge()
no_metal_fill = region_of(NO_METAL_FILL) + region_of(TRANS).sized(um(1.0))

offset = (METAL_PITCH - METAL_SQUARE) / 2.0
for number, name in METALS:
    if name not in FILL_METALS:
        continue
    taken = db.Region()
    for datatype in (0, 2, 22, 23, 24):
        shapes = top.begin_shapes_rec(layout.layer(number, datatype))
        for pattern in HARD_BLOCK_CELLS:
            shapes.unselect_cells(pattern + "*")
        taken += db.Region(shapes)
    # A square sits offset inside its footprint, so the footprint keeps the
    # rest of the clearance from the shapes that are there.
    blocked = taken.merged().sized(um(METAL_CLEARANCE - offset), um(METAL_CLEARANCE - offset), 4)
    space = (inside - blocked - hard_blocks.sized(um(1.0)) - no_metal_fill).merged()
    cell = layout.create_cell(f"cfp_fill_{name.lower()}")
    cell.shapes(layout.layer(number, 22)).insert(
        db.DBox(offset, offset, offset + METAL_SQUARE, offset + METAL_SQUARE).to_itype(dbu))
    before = top.child_instances()
    top.fill_region(space, cell.cell_index(), db.Box(0, 0, um(METAL_PITCH), um(METAL_PITCH)),
                    db.Point(0, 0))
    print(f"second fill {name}: {top.child_instances() - before} placements of the 1 um fill cell (arrays count once)")

# ------------------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------------------

# The kit's density deck divides by the extent of the top cell.
die_area = top.bbox().area()
density_layers = [("Activ", [ACTIV, ACTIV_FILL]), ("GatPoly", [GATPOLY, GATPOLY_FILL])]
density_layers += [(name, [(number, 0), (number, 22)]) for number, name in METALS]
for name, layers in density_layers:
    shapes = db.Region()
    for layer in layers:
        shapes += region_of(layer)
    print(f"density {name:8s} {100.0 * shapes.merged().area() / die_area:6.2f} %")

# Without the write time in its library and cell headers, the GDS has the
# same checksum each time the same layout is streamed.
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"wrote {args.output}")
