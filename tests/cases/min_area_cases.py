# ==============================================================================
# min_area_cases.py
# Writes a good and a bad layout for flow/checks/min_area.py and runs the check
# on both: the bad one must fail and the good one must pass.
# ==============================================================================

import os
import subprocess
import sys

import klayout.db as db

work = sys.argv[1] if len(sys.argv) > 1 else "build/ci/min_area"
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "checks", "min_area.py")


def write(path, small_pad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfp_chip")
    for number in (8, 10, 30, 50, 67):
        top.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 2000, 200))
    # A stacked-via pad of 0.21 x 0.715 um (0.150 um2) passes; one of
    # 0.21 x 0.5 um (0.105 um2) is under the 0.144 um2 of Metal2.
    height = 500 if small_pad else 715
    top.shapes(layout.layer(10, 0)).insert(db.Box(5000, 5000, 5210, 5000 + height))
    layout.write(path)


results = {}
for name, small in (("good", False), ("bad", True)):
    path = os.path.join(work, f"min_area_{name}.gds")
    write(path, small)
    results[name] = subprocess.run([sys.executable, check, "--gds", path]).returncode

print(f"good case exit {results['good']}, bad case exit {results['bad']}")
if results["good"] != 0 or results["bad"] == 0:
    sys.exit("FAIL: the minimum-area check does not tell the cases apart")
print("PASS min_area cases")
