#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Sizes, checksums and source commit of the hand-off
# ==============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--repo", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
args = parser.parse_args()

MANIFEST = "manifest.txt"


def git(*words):
    result = subprocess.run(["git", "-C", args.repo, *words], capture_output=True, text=True, check=True)
    return result.stdout


try:
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"FAIL: no commit for the manifest: {error}")

if not os.path.isdir(args.dir):
    sys.exit(f"FAIL: no hand-off folder at {args.dir}")
names = sorted(name for name in os.listdir(args.dir)
               if name != MANIFEST and os.path.isfile(os.path.join(args.dir, name)))
if not names:
    sys.exit(f"FAIL: {args.dir} holds no views")

# ------------------------------------------------------------------------------
# Checksums
# ------------------------------------------------------------------------------

rows = []
for name in names:
    digest = hashlib.sha256()
    with open(os.path.join(args.dir, name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append((digest.hexdigest(), os.path.getsize(os.path.join(args.dir, name)), name))

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

lines = [f"commit  {commit}"]
if changes:
    lines.append(f"tree    dirty: {len(changes)} paths changed or untracked since the commit")
    lines += [f"          {change}" for change in changes]
else:
    lines.append("tree    clean")
lines.append("")
lines.append(f"{'sha256':64s}  {'bytes':>11s}  file")
lines += [f"{digest}  {size:11d}  {name}" for digest, size, name in rows]

with open(os.path.join(args.dir, MANIFEST), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files, commit {commit[:12]}{' (dirty tree)' if changes else ''}")
