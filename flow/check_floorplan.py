# ==============================================================================
# check_floorplan.py
# Floorplan, pad ring and scan targets on a placed database
# ==============================================================================

import os
import re
import sys

import odb

placed_path = sys.argv[1]
results_dir = os.path.dirname(os.path.abspath(placed_path))
flow_dir = os.path.dirname(os.path.abspath(__file__))

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


db, block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


def core_box(inst):
    box = inst.getBBox()
    return (um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin()),
            um(box.xMax() - core.xMin()), um(box.yMax() - core.yMin()))


# ------------------------------------------------------------------------------
# Die, core and utilization
# ------------------------------------------------------------------------------

side = um(core.dx())
check(core.dx() == core.dy(), f"core is {um(core.dx()):.2f} by {um(core.dy()):.2f} um, not square")
check(abs(um(die.dx()) - (side + 720)) < 1 and die.dx() == die.dy(),
      f"die is {um(die.dx()):.2f} um for a {side:.2f} um core, not the core plus 2 x 360 um")

# The first floorplan is held to 52%. Its side is rounded to eight rows, half
# a step of which moves the utilization by under 1 point.
_, floorplan = load(os.path.join(results_dir, "2_1_floorplan.odb"))
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in floorplan.getInsts()
           if inst.getMaster().getType() in ("CORE", "BLOCK"))
fp_core = floorplan.getCoreArea()
utilization = 100.0 * used / (fp_core.dx() * fp_core.dy())
notes.append(f"core {side:.2f} um, first floorplan utilization {utilization:.1f}%")
check(51.0 <= utilization <= 53.0, f"first floorplan utilization {utilization:.1f}% is not 52% (51 to 53)")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
groups = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": [],
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": [],
    "RM_IHPSG13_1P_256x32_c2_bm_bist": [],
}
for inst in macros:
    groups.setdefault(inst.getMaster().getName(), []).append(inst)
line_buffers = groups["RM_IHPSG13_2P_256x32_c2_bm_bist"]
frame_store = groups["RM_IHPSG13_1P_1024x64_c2_bm_bist"]
color_map = groups["RM_IHPSG13_1P_256x32_c2_bm_bist"]
check(len(line_buffers) == 2 and len(frame_store) == 6 and len(color_map) == 1
      and len(macros) == 9,
      f"macro counts are {len(line_buffers)}, {len(frame_store)}, {len(color_map)} of 2, 6, 1")

grid = db.getTech().getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{name} is not fixed ({inst.getPlacementStatus()})")
    check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
          and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
          f"{name} leaves the core")
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0,
          f"{name} is off the manufacturing grid")
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        a, b = first.getBBox(), second.getBBox()
        check(a.xMax() <= b.xMin() or b.xMax() <= a.xMin()
              or a.yMax() <= b.yMin() or b.yMax() <= a.yMin(),
              f"{first.getName()} overlaps {second.getName()}")


def inside(box, region):
    x1, y1, x2, y2 = box
    r1, s1, r2, s2 = region
    return x1 >= r1 - 0.01 and y1 >= s1 - 0.01 and x2 <= r2 + 0.01 and y2 <= s2 + 0.01


# Line buffers: one row, mirrored so that the pins on the macro's lower edge
# face up into the 320 um band, which holds no macro.
# The plan's 100 um channels under the frame-store rows are 150 um in the
# floorplan (flow/macros.tcl), which the routing through the stack needs.
FS_CHANNEL = 150
stack_bottom = side
if frame_store:
    stack_bottom = side - 3 * (um(frame_store[0].getMaster().getHeight()) + FS_CHANNEL)
for inst in line_buffers:
    box = core_box(inst)
    check(inside(box, (300, 100, 1760, 560)), f"{inst.getName()} leaves the line-buffer block")
    check(inst.getOrient() == "MX", f"{inst.getName()} is {inst.getOrient()}, its pins must face up (MX)")
    band = (box[0], box[3], box[2], box[3] + 320)
    for other in macros:
        o = core_box(other)
        check(o[2] <= band[0] or o[0] >= band[2] or o[3] <= band[1] or o[1] >= band[3],
              f"{other.getName()} lies in the phasor band above {inst.getName()}")

# Frame store: three rows of two, pins down, a 150 um channel under each row.
if len(frame_store) == 6:
    boxes = sorted(core_box(inst) for inst in frame_store)
    for inst in frame_store:
        box = core_box(inst)
        check(inside(box, (0, stack_bottom, 1719, side)), f"{inst.getName()} leaves the frame-store region")
        check(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, pins must face down")
    rows = sorted({round(box[1], 2) for box in boxes})
    check(len(rows) == 3, f"frame store has {len(rows)} rows, not 3")
    height = boxes[0][3] - boxes[0][1]
    for lower, upper in zip(rows, rows[1:]):
        check(upper - lower - height >= FS_CHANNEL - 0.01,
              f"frame-store channel at y {lower + height:.1f} is {upper - lower - height:.1f} um")
    check(rows[0] - stack_bottom >= FS_CHANNEL - 0.01,
          f"the lowest frame-store row has no {FS_CHANNEL} um channel below")
    columns = sorted({round(box[0], 2) for box in boxes})
    width = boxes[0][2] - boxes[0][0]
    check(len(columns) == 2 and columns[1] - columns[0] - width >= 150 - 0.01,
          "frame-store columns are not 150 um apart")
    check(abs(columns[0]) < 0.01 and abs(max(box[3] for box in boxes) - side) < 0.01,
          "frame store is not against the west and north edges")

if len(color_map) == 1:
    box = core_box(color_map[0])
    check(inside(box, (1730, 1100, side, side)), "the color map leaves the output region")
    check(color_map[0].getOrient() == "R0", "the color map's pins must face down")

# ------------------------------------------------------------------------------
# Macro interface registers
# ------------------------------------------------------------------------------

# Every register that the global placement stage placed along a macro's pin
# edge (macro_interface.txt) must still stand in that band after repair and
# legalization, on the pin side and within the macro's width.
BAND_UM = 50
interface_path = os.path.join(results_dir, "macro_interface.txt")
check(os.path.exists(interface_path), f"{interface_path} is missing")
bound = 0
if os.path.exists(interface_path):
    with open(interface_path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[2] not in ("below", "above"):
                check(False, f"unparsed line in macro_interface.txt: {line.strip()}")
                continue
            macro_name, register_name, edge = fields
            macro = block.findInst(macro_name)
            register = block.findInst(register_name)
            if macro is None or register is None:
                check(False, f"{register_name} or {macro_name} is not in the database")
                continue
            bound += 1
            outline = macro.getBBox()
            box = register.getBBox()
            if edge == "below":
                gap = um(outline.yMin() - box.yMax())
            else:
                gap = um(box.yMin() - outline.yMax())
            within = box.xMin() >= outline.xMin() - 20 * dbu and box.xMax() <= outline.xMax() + 20 * dbu
            check(0 <= gap <= BAND_UM and within,
                  f"{register_name} stands {gap:.1f} um off the pin edge of {macro_name}"
                  f"{'' if within else ', outside its width'}")
notes.append(f"{bound} macro interface registers in their bands")
check(bound > 0, "no macro interface register listed")

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Keep-outs are judged on a legal placement only. Global placement leaves
# cells off the rows, partly over halos, for the legaliser to settle.
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
legal = all((inst.getLocation()[0] - core.xMin()) % site_width == 0
            and (inst.getLocation()[1] - core.yMin()) % row_height == 0 for inst in cells)
halo = 10.0 * dbu
keep_outs = [(m.getBBox().xMin() - halo, m.getBBox().yMin() - halo,
              m.getBBox().xMax() + halo, m.getBBox().yMax() + halo, m.getName()) for m in macros]
keep_outs += [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax(),
               "blockage") for b in block.getBlockages() if not b.isSoft()]
if not legal:
    notes.append("cells not legalized yet, keep-outs not judged")
intruders = 0
for inst in cells if legal else []:
    box = inst.getBBox()
    for x1, y1, x2, y2, owner in keep_outs:
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            intruders += 1
            if intruders <= 5:
                failures.append(f"{inst.getName()} lies in the keep-out of {owner}")
            break
check(intruders <= 5, f"{intruders} cells in macro keep-outs or blockages")

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------


def bus(name, high, low):
    return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


sides = {
    "west": ["rx_clk", "rx_valid", "rx_sol", "rx_sof"] + bus("rx_velocity", 9, 0) + bus("rx_bmode", 2, 0),
    "north": bus("tx_rgb", 7, 0) + ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
                                    "rst_n", "test_mode", "scan_en", "irq"],
    "east": ["tx_clk", "tx_valid", "tx_sol", "tx_sof"] + bus("tx_rgb", 23, 8),
    "south": ["core_clk"] + bus("rx_power", 11, 0) + bus("rx_bmode", 7, 3),
}
supply_masters = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def side_of(box):
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    if box.yMax() <= core.yMin():
        return "south"
    return "north"


# Distance of a pad from the anchor corner of its side.
def from_anchor(side, box):
    return {"west": box.yMin(), "south": box.xMin(),
            "east": die.yMax() - box.yMax(), "north": die.xMax() - box.xMax()}[side]


pads = {side: [] for side in sides}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    box = inst.getBBox()
    label = supply_masters.get(master)
    if label is None:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                label = iterm.getNet().getName()
    pads[side_of(box)].append((from_anchor(side_of(box), box), label, master, box))

for side, wanted in sides.items():
    ordered = sorted(pads[side], key=lambda pad: pad[0])
    signals = [label for _, label, master, _ in ordered if master not in supply_masters]
    check(signals == wanted, f"{side} signal order is {signals}, not {wanted}")
    supplies = sorted(label for _, label, master, _ in ordered if master in supply_masters)
    core_supplies = [label for label in supplies if label in ("VDD", "VSS")]
    check(supplies.count("IOVDD") == 1 and supplies.count("IOVSS") == 1 and len(core_supplies) == 3,
          f"{side} supplies are {supplies}")
    for (_, label, master, box), (_, next_label, next_master, next_box) in zip(ordered, ordered[1:]):
        if master in supply_masters or next_master in supply_masters:
            gap = abs(from_anchor(side, next_box) - from_anchor(side, box)) - 80 * dbu
            check(gap >= 1 * dbu, f"{label} and {next_label} abut on the {side} side")
supply_count = {label: sum(1 for side in pads for pad in pads[side] if pad[1] == label)
                for label in ("VDD", "VSS", "IOVDD", "IOVSS")}
check(supply_count == {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4},
      f"supply pads are {supply_count}")
check(sum(len(pads[side]) for side in pads) == 91, "the ring does not hold 91 pads")

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from a line beside it
# over a parallel run of more than 50 um.
lines = []
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == "TopMetal2":
                lines.append((net.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
tm2_misses = 0
for i, (net_a, ax1, ay1, ax2, ay2) in enumerate(lines):
    for net_b, bx1, by1, bx2, by2 in lines[i + 1:]:
        wide = max(min(ax2 - ax1, ay2 - ay1), min(bx2 - bx1, by2 - by1)) > 5 * dbu
        if not wide:
            continue
        run_x = min(ax2, bx2) - max(ax1, bx1)
        run_y = min(ay2, by2) - max(ay1, by1)
        gap_y = max(by1 - ay2, ay1 - by2)
        gap_x = max(bx1 - ax2, ax1 - bx2)
        for run, gap in ((run_x, gap_y), (run_y, gap_x)):
            if run > 50 * dbu and 0 < gap < 5 * dbu:
                tm2_misses += 1
                if tm2_misses <= 5:
                    failures.append(f"TopMetal2 {net_a} and {net_b} lines {um(gap):.2f} um apart "
                                    f"over {um(run):.0f} um near ({um(ax1):.0f}, {um(ay1):.0f})")
notes.append(f"{len(lines)} TopMetal2 lines, {tm2_misses} closer than 5 um")

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

plain_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"sg13g2_dfr|sg13g2_dfbbp|sg13g2_dfrbp", inst.getMaster().getName())]
check(not plain_flops, f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[:3]}")

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
stitched = [inst for inst in scan_flops
            if any(iterm.getMTerm().getName() == "SCD" and iterm.getNet() is not None
                   for iterm in inst.getITerms())]
if not stitched:
    notes.append(f"{len(scan_flops)} scan flops, chains not stitched yet")
else:
    # A chain starts at a flop whose scan input comes from outside the chain
    # cells: flops and the lockup latches between two clock trees. Repair
    # buffers on the chain nets are looked through.
    def source_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                    for pin in inst.getITerms():
                        if pin.isInputSignal() and pin.getNet() is not None:
                            return source_of(pin.getNet())
                return inst.getName()
        return None

    chain_cells = {inst.getName() for inst in scan_flops}
    chain_cells |= {inst.getName() for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("sg13g2_dllrq")}
    heads = []
    for inst in stitched:
        net = [iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "SCD"][0]
        if source_of(net) not in chain_cells:
            heads.append(inst.getName())
    notes.append(f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(heads)} chain heads")
    check(len(heads) == 4, f"{len(heads)} scan chains, not 4")
    check(len(stitched) == len(scan_flops), f"{len(scan_flops) - len(stitched)} scan flops off the chains")

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

settings = {}
for line in open(os.path.join(flow_dir, "config.mk")):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)", line)
    if match:
        settings[match.group(1)] = match.group(2)
check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"),
      f"signal routing starts on {settings.get('MIN_ROUTING_LAYER')}")
check(settings.get("MAX_ROUTING_LAYER") == "Metal5",
      f"signal routing ends on {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
signal_top = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > 5:
            signal_top += 1
            break
check(signal_top == 0, f"{signal_top} signal nets routed above Metal5")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS floorplan and scan targets on {os.path.basename(placed_path)}")
