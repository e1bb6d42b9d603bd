# ==============================================================================
# min_area.py
# Minimum metal area on Metal1 to Metal5 in the GDS
# ==============================================================================

# The sign-off routing check reads the router's own checker, which marks the
# stacked-via landing pads of the routed database as under the LEF's minimum
# area (19,196 markers on Metal2 to Metal4 in flow run 18), while the GDS
# polygons there are 0.1459 um2 against 0.144. This check merges each metal
# layer of the GDS, drawn shapes and fill together, and fails on any polygon
# under the kit's minimum area (M1.d 0.09 um2, Mn.d 0.144 um2).

import argparse
import sys

import klayout.db as db

MIN_AREA = {"Metal1": ((8, 0), 0.09), "Metal2": ((10, 0), 0.144), "Metal3": ((30, 0), 0.144),
            "Metal4": ((50, 0), 0.144), "Metal5": ((67, 0), 0.144)}
FILL_DATATYPE = 22

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="cfp_chip")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL: cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL: no top cell {args.top} in {args.gds}")
dbu = layout.dbu

store = db.DeepShapeStore()
failures = 0
for name, ((number, datatype), limit) in MIN_AREA.items():
    shapes = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)), store)
    shapes += db.Region(top.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)), store)
    if shapes.is_empty():
        print(f"FAIL: no {name} shapes in {args.gds}")
        failures += 1
        continue
    limit_dbu = int(round(limit / (dbu * dbu)))
    small = shapes.merged().with_area(0, limit_dbu, False)
    count = small.count()
    print(f"{name:7s} polygons under {limit} um2: {count}")
    for polygon in list(small.each())[:5]:
        box = polygon.bbox()
        print(f"  {polygon.area() * dbu * dbu:.4f} um2 at {box.center().x * dbu:.3f} {box.center().y * dbu:.3f} um")
    failures += count

if failures:
    sys.exit(f"FAIL: {failures} metal polygons under the minimum area")
print("PASS min_area")
