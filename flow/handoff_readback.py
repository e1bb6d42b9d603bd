#!/usr/bin/env python3
# ==============================================================================
# handoff_readback.py
# Hand-off views read back by their tools
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="cfp_chip")
parser.add_argument("--gds")
parser.add_argument("--lef")
parser.add_argument("--liberty", nargs="+", default=[])
parser.add_argument("--netlist")
parser.add_argument("--pg-netlist")
parser.add_argument("--present", nargs="+", default=[], help="files that need only exist and hold data")
parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
parser.add_argument("--macro-lefs", nargs="*", default=os.environ.get("ADDITIONAL_LEFS", "").split())
parser.add_argument("--macro-libs", nargs="*", default=os.environ.get("ADDITIONAL_TYP_LIBS", "").split())
args = parser.parse_args()

SUPPLY_PORTS = ["VDD", "VSS", "IOVDD", "IOVSS"]
failures = []


def fail(view, path, reason):
    failures.append(f"{view} {path}: {reason}")
    print(f"FAIL  {view:8s} {path}: {reason}")


def passed(view, path, detail):
    print(f"ok    {view:8s} {path}: {detail}")


def run_tool(command, view, path):
    """Run a tool and return its output, or None after recording a failure."""
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail(view, path, f"{command[0]} is not installed")
        return None
    output = result.stdout + result.stderr
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if re.search(r"error", line, re.IGNORECASE)]
        fail(view, path, f"{os.path.basename(command[0])} exited with {result.returncode}: "
             + ("; ".join(errors[:3]) or output.strip()[-300:]))
        return None
    return output


def tcl_path(path):
    return "{" + os.path.abspath(path) + "}"


# ------------------------------------------------------------------------------
# Files present
# ------------------------------------------------------------------------------

views = [("gds", args.gds), ("lef", args.lef), ("netlist", args.netlist), ("pg", args.pg_netlist)]
views += [("liberty", path) for path in args.liberty]
views += [("file", path) for path in args.present]
views = [(view, path) for view, path in views if path]
if not views:
    sys.exit("FAIL: no view named")

for view, path in views:
    if not os.path.isfile(path):
        fail(view, path, "missing")
    elif os.path.getsize(path) == 0:
        fail(view, path, "empty")
    elif view == "file":
        passed(view, path, f"{os.path.getsize(path)} bytes")
if failures:
    print(f"FAIL: {len(failures)} of {len(views)} views missing or empty")
    sys.exit(1)

# ------------------------------------------------------------------------------
# GDS into KLayout
# ------------------------------------------------------------------------------

if args.gds:
    try:
        import klayout.db as kdb
    except ImportError:
        fail("gds", args.gds, f"the klayout module is missing from {sys.executable}")
    else:
        layout = kdb.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            fail("gds", args.gds, f"KLayout cannot read it: {error}")
        else:
            tops = [cell.name for cell in layout.top_cells()]
            layers = []
            if len(tops) == 1:
                top = layout.top_cell()
                for index in layout.layer_indexes():
                    if not top.bbox(index).empty():
                        info = layout.get_info(index)
                        layers.append((info.layer, info.datatype))
            if tops != [args.top]:
                fail("gds", args.gds, f"top cells {tops}, expected only {args.top}")
            elif not layers:
                fail("gds", args.gds, f"top cell {args.top} holds no shapes")
            else:
                passed("gds", args.gds, f"top cell {tops[0]}, {len(layers)} layers")

# ------------------------------------------------------------------------------
# LEF and Liberty into OpenROAD
# ------------------------------------------------------------------------------

def openroad_session(view, path, script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script + 'puts "readback done"\n')
    try:
        output = run_tool(["openroad", "-exit", "-no_init", "-no_splash", handle.name], view, path)
    finally:
        os.unlink(handle.name)
    if output is None:
        return None
    if "readback done" not in output:
        fail(view, path, "OpenROAD stopped before the end of the read")
        return None
    return output


if args.lef:
    tech_lef = os.path.join(args.platform_dir, "lef", "sg13g2_tech.lef")
    if not os.path.isfile(tech_lef):
        fail("lef", args.lef, f"no technology LEF at {tech_lef}")
    else:
        output = openroad_session("lef", args.lef, f"""
read_lef {tcl_path(tech_lef)}
read_lef {tcl_path(args.lef)}
set master [[ord::get_db] findMaster {args.top}]
if {{$master == "NULL"}} {{
  error "no macro {args.top}"
}}
set shapes 0
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    incr shapes [llength [$mpin getGeometry]]
  }}
}}
puts [format "macro %s %.1f x %.1f um, %d pins, %d pin shapes" {args.top} \\
  [expr {{[$master getWidth] / 1000.0}}] [expr {{[$master getHeight] / 1000.0}}] \\
  [llength [$master getMTerms]] $shapes]
""")
        if output is not None:
            match = re.search(r"^macro .*$", output, re.MULTILINE)
            passed("lef", args.lef, match.group(0))

for path in args.liberty:
    output = openroad_session("liberty", path, f"""
read_liberty {tcl_path(path)}
set cells [get_lib_cells -quiet */{args.top}]
if {{[llength $cells] != 1}} {{
  error "no cell {args.top}"
}}
puts "cell [get_full_name $cells], [llength [get_lib_pins -quiet [get_full_name $cells]/*]] pins"
""")
    if output is not None:
        match = re.search(r"^cell .*$", output, re.MULTILINE)
        passed("liberty", path, match.group(0))

# ------------------------------------------------------------------------------
# Netlists into Yosys
# ------------------------------------------------------------------------------

def lef_blackboxes(lef_files):
    """Blackbox modules with every pin of the LEF macros, supplies included."""
    modules = []
    for lef in lef_files:
        macro = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pins = words[1], {}
                elif words[0] == "PIN" and macro:
                    pin, direction = words[1], "inout"
                elif words[0] == "DIRECTION" and pin:
                    direction = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    name, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
                    pins.setdefault(name, [direction, []])[1].append(index)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    ports = []
                    for name, (direction, indices) in pins.items():
                        identifier = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
                        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
                        ports.append(f"  {direction} {width}{identifier}")
                    modules.append(f"(* blackbox *)\nmodule {macro} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
                    macro = None
    return "".join(modules)


def yosys_read(view, path, cell_commands, supplies_expected):
    supply_selection = " ".join(f"{args.top}/x:{port}" for port in SUPPLY_PORTS)
    supply_count = len(SUPPLY_PORTS) if supplies_expected else 0
    script = "; ".join(cell_commands + [
        f"read_verilog {path}",
        f"hierarchy -check -top {args.top}",
        f"select -assert-count {supply_count} {supply_selection}",
        f"select -count {args.top}/x:*",
        f"select -count {args.top}/c:*",
    ])
    output = run_tool(["yosys", "-p", script], view, path)
    if output is None:
        return
    ports, cells = re.findall(r"(\d+) objects", output)[-2:]
    supplies = "with" if supplies_expected else "without"
    passed(view, path, f"top {args.top}, {ports} ports {supplies} supplies, {cells} cells")


kit_libs = [os.path.join(args.platform_dir, "lib", name) for name in
            ("sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
kit_lefs = [os.path.join(args.platform_dir, "lef", name) for name in
            ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]

if args.netlist:
    libs = kit_libs + args.macro_libs
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        fail("netlist", args.netlist, f"no cell library at {', '.join(missing)}")
    else:
        yosys_read("netlist", args.netlist, [f"read_liberty -lib {lib}" for lib in libs], False)

if args.pg_netlist:
    lefs = kit_lefs + args.macro_lefs
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        fail("pg", args.pg_netlist, f"no cell LEF at {', '.join(missing)}")
    else:
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(lef_blackboxes(lefs))
        try:
            yosys_read("pg", args.pg_netlist, [f"read_verilog {handle.name}"], True)
        finally:
            os.unlink(handle.name)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if failures:
    print(f"FAIL: {len(failures)} of {len(views)} views did not read back")
    sys.exit(1)
print(f"PASS: {len(views)} views read back")
