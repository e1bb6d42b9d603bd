#!/usr/bin/env python3
# ==============================================================================
# stage_hashes.py
# Each stage's result checksum, with the host and the tool versions
# ==============================================================================

# Writes one line for each stage result that the build folder holds, in
# stage order, under a header that names the host (processor model, core
# count) and the tools. With --compare, reads such a file (a run record's
# copy) and fails on the first stage whose result differs, on a result that
# the record lists and the build folder lacks, and on a line it cannot parse.
#
# A parasitics file carries the date of its writing on its *DATE line, which
# is left out of its checksum; every other file is hashed as it is.

import argparse
import hashlib
import os
import platform
import re
import subprocess
import sys

# Stage results in flow order: stage name, file in the results folder
STAGES = [
    ("synth", "1_2_yosys.v"),
    ("synth", "1_synth.odb"),
    ("floorplan", "2_1_floorplan.odb"),
    ("scan", "2_2_scan.odb"),
    ("pads", "2_3_pads.odb"),
    ("pads", "pad_order.txt"),
    ("macros", "2_4_macros.odb"),
    ("pdn", "2_5_pdn.odb"),
    ("global_place", "3_1_global_place.odb"),
    ("global_place", "macro_interface.txt"),
    ("scan_stitch", "3_1_scan_stitch.odb"),
    ("scan_stitch", "scan_chains.txt"),
    ("resize", "3_2_resize.odb"),
    ("detail_place", "3_place.odb"),
    ("cts", "4_cts.odb"),
    ("route", "5_route.odb"),
    ("eco_shift", "5_2_eco_shift.odb"),
    ("eco_func", "5_2_eco_func.odb"),
    ("eco_second", "5_2_eco_second.odb"),
    ("eco_third", "5_2_eco_third.odb"),
    ("eco_scan", "5_eco.odb"),
    ("finish", "final.odb"),
    ("finish", "final.def"),
    ("finish", "final.v"),
    ("finish", "final_typ.spef"),
    ("finish", "final.gds"),
]

TOOLS = [
    ("openroad", ["openroad", "-version"]),
    ("yosys", ["yosys", "-V"]),
    ("klayout", ["klayout", "-v"]),
    ("signoff", ["signoff", "--version"]),
]

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)\s+(\S+)$")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def processor():
    try:
        with open("/proc/cpuinfo") as handle:
            for line in handle:
                if line.startswith("model name"):
                    return line.split(":", 1)[1].strip()
    except OSError:
        pass
    return platform.processor() or "unknown"


def version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"not run ({error.__class__.__name__})"
    text = (result.stdout + result.stderr).strip().splitlines()
    return text[0].strip() if text else f"no output (status {result.returncode})"


def header():
    lines = [f"# host      {platform.node()}",
             f"# processor {processor()}",
             f"# cores     {os.cpu_count()}"]
    lines += [f"# {name:9s} {version(command)}" for name, command in TOOLS]
    return lines


def read_reference(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"FAIL: {path}:{number}: cannot parse '{line}'")
            rows.append(match.groups())
    if not rows:
        sys.exit(f"FAIL: {path} lists no stage result")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="the flow's results folder")
parser.add_argument("--output", help="file to write the hashes to")
parser.add_argument("--compare", help="a stage hash file to compare with")
parser.add_argument("--through", help="compare only up to this file of the reference")
args = parser.parse_args()

if not os.path.isdir(args.results):
    sys.exit(f"FAIL: no results folder at {args.results}")

rows = []
for stage, name in STAGES:
    path = os.path.join(args.results, name)
    if os.path.isfile(path):
        rows.append((checksum(path), stage, name))
if not rows:
    sys.exit(f"FAIL: {args.results} holds no stage result")

lines = header() + [f"{digest}  {stage:13s} {name}" for digest, stage, name in rows]
if args.output:
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

if args.compare:
    reference = read_reference(args.compare)
    names = [name for _, _, name in reference]
    if args.through:
        if args.through not in names:
            sys.exit(f"FAIL: {args.through} is not in {args.compare}")
        reference = reference[:names.index(args.through) + 1]
    ours = {name: digest for digest, _, name in rows}
    failures = 0
    for digest, stage, name in reference:
        if name not in ours:
            print(f"FAIL: {stage} {name}: missing from {args.results}")
            failures += 1
        elif ours[name] != digest:
            print(f"FAIL: {stage} {name}: {ours[name][:16]} here, {digest[:16]} in {args.compare}")
            failures += 1
        else:
            print(f"same: {stage} {name}")
    if failures:
        first = next(name for digest, _, name in reference if ours.get(name) != digest)
        sys.exit(f"FAIL: {failures} of {len(reference)} results differ or are missing; the first is {first}")
    print(f"PASS: {len(reference)} results equal those of {args.compare}")
