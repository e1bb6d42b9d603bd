#!/usr/bin/env python3
# ==============================================================================
# stage_hashes_cases.py
# The stage comparison fails on bad references and passes on the record's
# ==============================================================================

# Usage: stage_hashes_cases.py RESULTS REFERENCE THROUGH WORK
#
# RESULTS is a results folder, REFERENCE a run record's stage hash file and
# THROUGH the last file of the reference that the results folder holds. The
# bad references are written into WORK from the good one: one with a
# changed checksum, one with a line that cannot be read, and one that lists
# a result the folder lacks. Each must fail; the record itself must pass.

import os
import subprocess
import sys

results, reference, through, work = sys.argv[1:5]
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "stage_hashes.py")
os.makedirs(work, exist_ok=True)

with open(reference) as handle:
    lines = handle.read().splitlines()
rows = [k for k, line in enumerate(lines) if line and not line.startswith("#")]
if not rows:
    sys.exit(f"FAIL: {reference} lists no stage result")


def write(name, text_lines):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        handle.write("\n".join(text_lines) + "\n")
    return path


changed = list(lines)
first = changed[rows[0]]
changed[rows[0]] = ("0" if first[0] != "0" else "1") + first[1:]
unreadable = list(lines) + ["this line names no stage"]
missing = list(lines[:rows[0]]) + ["0" * 64 + "  nothing       no_such_result.odb"]

cases = [
    ("changed checksum", write("changed.txt", changed), ["--through", through], False),
    ("unreadable line", write("unreadable.txt", unreadable), ["--through", through], False),
    ("missing result", write("missing.txt", missing), [], False),
    ("run record", reference, ["--through", through], True),
]

failures = 0
for title, path, extra, should_pass in cases:
    result = subprocess.run([sys.executable, script, "--results", results, "--compare", path, *extra],
                            capture_output=True, text=True)
    passed = result.returncode == 0
    last = (result.stdout + result.stderr).strip().splitlines()
    verdict = "as expected" if passed == should_pass else "WRONG"
    print(f"{title}: {'pass' if passed else 'fail'} ({verdict}): {last[-1] if last else 'no output'}")
    if passed != should_pass:
        failures += 1

if failures:
    sys.exit(f"FAIL: {failures} of {len(cases)} cases went the wrong way")
print(f"PASS: {len(cases)} cases")
