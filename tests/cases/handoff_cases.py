# ==============================================================================
# handoff_cases.py
# Hand-off read-back on its bad and good cases
# ==============================================================================

import os
import subprocess
import sys

import klayout.db as db

work = sys.argv[1] if len(sys.argv) > 1 else "build/ci/handoff"
os.makedirs(work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))
readback = os.path.join(here, "..", "..", "flow", "handoff_readback.py")
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def write_gds(path, top_name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 200))
    layout.write(path)


write_gds(os.path.join(work, "handoff_good.gds"), "cfp_chip")
write_gds(os.path.join(work, "handoff_other_top.gds"), "cfp_core")

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Each bad case must fail with its own reason, not with an earlier one.
cases = [
    ("good GDS",         ["--gds", os.path.join(work, "handoff_good.gds")],      True,  "top cell cfp_chip"),
    ("GDS of another top", ["--gds", os.path.join(work, "handoff_other_top.gds")], False, "expected only cfp_chip"),
    ("empty LEF",        ["--lef", os.path.join(here, "handoff_empty.lef")],     False, "empty"),
    ("missing SPEF",     ["--present", os.path.join(work, "cfp_chip_typ.spef")], False, "missing"),
    ("truncated Liberty", ["--liberty", os.path.join(here, "handoff_truncated.lib")], False, "openroad exited"),
    ("good netlist",     ["--netlist", os.path.join(here, "handoff_good.v")],    True,  "top cfp_chip"),
    ("netlist with an unknown pin", ["--netlist", os.path.join(here, "handoff_bad_pin.v")], False, "does not have a port"),
]

faults = 0
for name, options, should_pass, reason in cases:
    command = [sys.executable, readback, "--platform-dir", platform_dir,
               "--macro-lefs", "--macro-libs", *options]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0
    if passed != should_pass or reason not in output:
        faults += 1
        print(f"FAIL  {name}: exit {result.returncode}, expected {'pass' if should_pass else 'failure'} with '{reason}'")
        print(output)
    else:
        print(f"ok    {name}: exit {result.returncode}")

if faults:
    sys.exit(f"FAIL: {faults} of {len(cases)} read-back cases")
print(f"PASS handoff cases ({len(cases)})")
