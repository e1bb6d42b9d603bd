# ==============================================================================
# worst_paths.py
# Worst setup and hold path summaries from a sign-off run
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="the sign-off run's timing folder (MODE/CORNER/*.rpt)")
parser.add_argument("--run", required=True, help="run name for the title line")
args = parser.parse_args()

CASES = [("setup", "func", "slow_1p08V_125C"), ("setup", "func", "fast_1p32V_m40C"),
         ("hold", "func", "slow_1p08V_125C"), ("hold", "func", "fast_1p32V_m40C"),
         ("setup", "shift", "slow_1p08V_125C"), ("hold", "shift", "slow_1p08V_125C"),
         ("hold", "shift", "fast_1p32V_m40C")]
KEEP = re.compile(r"data arrival time|data required time|slack \(|clock uncertainty|library (setup|hold) time")


def worst(path):
    with open(path) as report:
        blocks = [block for block in re.split(r"\n(?=Startpoint: )", report.read())
                  if block.startswith("Startpoint")]
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if match and (best is None or float(match.group(1)) < best[0]):
            best = (float(match.group(1)), block)
    if best is None:
        sys.exit(f"no path with a slack in {path}")
    return best[1]


print(f"Worst paths of {args.run}, from the sign-off command's timing reports (flow/worst_paths.py)")
print()
for kind, mode, corner in CASES:
    block = worst(os.path.join(args.timing, mode, corner, f"{kind}.rpt"))
    lines = block.split("\n")
    print(f"--- {kind}, {mode}, {corner}")
    print(lines[0])
    print(next(line for line in lines if line.startswith("Endpoint")))
    for line in [line for line in lines if "/CLK (" in line][:2]:
        match = re.search(r"(-?[\d.]+)\s+[v^]\s+(\S+/CLK)", line)
        if match:
            print(f"  clock at {match.group(2)}: {match.group(1)} ns")
    seen = set()
    for line in lines:
        text = " ".join(line.split())
        if KEEP.search(line) and text not in seen:
            seen.add(text)
            print("  " + text)
    print()
