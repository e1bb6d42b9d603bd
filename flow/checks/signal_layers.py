# ==============================================================================
# signal_layers.py
# Signal and clock routing on Metal1 to Metal5 only
# ==============================================================================

# The sign-off routing check counts the chip's signal ports, which are the
# bond pads on TopMetal2, as signals above Metal5. This check reads the
# routed wires of every regular net in the DEF instead: each routing
# statement must lie on Metal1 to Metal5 or be a via between them. Pins of
# the I/O cells and bond pads are cell geometry, not routing, and are not
# read. Special (supply) nets are left to the grid's own layers.

import argparse
import re
import sys

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_LAYER = re.compile(r"^Top|TopVia")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"FAIL: cannot read {args.def_file}: {error}")

match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
if not match:
    sys.exit(f"FAIL: no NETS section in {args.def_file}")
declared = int(match.group(1))

# Vias that the DEF defines itself, with every layer they draw on.
via_layers = {}
vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
if vias:
    for body in vias.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", body)
        if not name:
            continue
        layers = set(re.findall(r"RECT\s+(\S+)", body))
        stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if stack:
            layers.update(stack.groups())
        via_layers[name.group(1)] = layers

nets = 0
routed = 0
bad = []
for statement in match.group(2).split(";"):
    statement = statement.strip()
    if not statement.startswith("-"):
        continue
    nets += 1
    name = statement.split()[1]
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        routed += 1
        if layer not in ALLOWED_LAYERS:
            bad.append((name, layer))
            continue
        # A via named at the end of a segment must join layers up to Metal5.
        for via in re.findall(r"\)\s*([A-Za-z_]\w*)", part):
            if via in ("RECT", "MASK", "VIRTUAL"):
                continue
            if TOP_LAYER.search(via) or any(TOP_LAYER.search(layer_name) for layer_name in via_layers.get(via, ())):
                bad.append((name, via))

if nets != declared:
    sys.exit(f"FAIL: read {nets} nets, the NETS section declares {declared}")
if routed == 0:
    sys.exit("FAIL: no routed segment in the NETS section")

print(f"nets read         {nets}")
print(f"routing segments  {routed}")
print(f"above Metal5      {len(bad)}")
for name, layer in bad[:20]:
    print(f"  {name} on {layer}")
if bad:
    sys.exit(f"FAIL: {len(bad)} routing segments of regular nets lie above Metal5")
print("PASS signal_layers")
