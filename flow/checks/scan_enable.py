# ==============================================================================
# scan_enable.py
# Every scan enable pin held at 0 under a mode's constraints
# ==============================================================================

# The functional mode disables the setup and hold checks on the scan data pins
# that the scan inputs reach (constraints/func_scan.sdc), on the ground that
# each scan flop's enable (SCE) is scan_en and test_mode and the mode holds
# test_mode at 0. This check reads a database with the mode's SDC files, in
# order, and passes only if the timer's case analysis gives 0 on every SCE
# pin. A pin at 1 or at no constant value fails, as do a database without SCE
# pins, a stopped session and a line that cannot be read. With shift.sdc
# (scan_en and test_mode at 1) it fails.

import argparse
import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAM_CELLS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
              "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LIBS = [f"{PLATFORM}/sg13g2_stdcell_slow_1p08V_125C.lib", f"{PLATFORM}/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
LIBS += [f"{SRAM}/{cell}_slow_1p08V_125C.lib" for cell in SRAM_CELLS]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", action="append", required=True, help="the mode's SDC files, in the order read")
args = parser.parse_args()

for path in LIBS + [args.odb] + args.sdc:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")

SESSION = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
set ::clock_tree_built 1
foreach sdc {{{sdc}}} {{
  read_sdc $sdc
}}
foreach pin [get_pins -hierarchical */SCE] {{
  puts "SCE [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
}}
puts "SESSION DONE"
"""

script = SESSION.format(libs=" ".join(LIBS), odb=os.path.abspath(args.odb),
                        sdc=" ".join(os.path.abspath(path) for path in args.sdc))
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
    handle.write(script)
result = subprocess.run(["openroad", "-no_init", "-exit", handle.name], capture_output=True, text=True)
os.unlink(handle.name)
if "SESSION DONE" not in result.stdout:
    print(result.stdout[-3000:], result.stderr[-3000:])
    sys.exit("FAIL: the timing session stopped")

values = {}
for line in result.stdout.splitlines():
    if not line.startswith("SCE "):
        continue
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"FAIL: cannot read '{line}'")
    values[fields[1]] = fields[2]

if not values:
    sys.exit("FAIL: no SCE pin in the database")
held = [name for name, value in values.items() if value == "0"]
others = sorted(name for name, value in values.items() if value != "0")
print(f"SCE pins: {len(values)}, held at 0: {len(held)}, otherwise: {len(others)}")
for name in others[:20]:
    print(f"  {name} at {values[name]}")
if others:
    sys.exit(f"FAIL: {len(others)} SCE pins not held at 0 under {' '.join(args.sdc)}")
print(f"PASS: every SCE pin is held at 0 under {' '.join(args.sdc)}")
