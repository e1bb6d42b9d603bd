# ==============================================================================
# ir_map.py
# Static IR-drop map of one rail from the sign-off run
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off ir check")
parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--die", type=float, default=2868.0, help="die side in um")
parser.add_argument("--pixels", type=int, default=400)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Worst drop per pixel
# ------------------------------------------------------------------------------

size = args.pixels
drop = [[0.0] * size for _ in range(size)]
worst = (0.0, None, None, None)
rows = 0
with open(args.voltages) as table:
    for row in csv.DictReader(table):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        value = args.supply - volts if args.rail == "VDD" else volts
        rows += 1
        i = min(size - 1, max(0, int(x / args.die * size)))
        j = min(size - 1, max(0, int(y / args.die * size)))
        drop[j][i] = max(drop[j][i], value)
        if value > worst[0]:
            worst = (value, row["Instance"], x, y)
if rows == 0:
    sys.exit(f"no voltages in {args.voltages}")

# ------------------------------------------------------------------------------
# Picture, blue for no drop to red at the worst
# ------------------------------------------------------------------------------

scale = worst[0] if worst[0] > 0 else 1.0


def colour(value):
    if value <= 0:
        return (0, 0, 0)
    t = min(1.0, value / scale)
    return (int(255 * t), int(255 * (1 - abs(2 * t - 1))), int(255 * (1 - t)))


raw = bytearray()
for j in reversed(range(size)):
    raw.append(0)
    for i in range(size):
        raw.extend(colour(drop[j][i]))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(args.output, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    picture.write(chunk(b"IEND", b""))

print(f"{args.rail}: {rows} nodes, worst drop {1000 * worst[0]:.2f} mV "
      f"({100 * worst[0] / args.supply:.3f}%) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}) um; "
      f"red is {1000 * scale:.2f} mV")
