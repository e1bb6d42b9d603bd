# ==============================================================================
# eco_closure.py
# The ECO's closure targets, judged from the closure reports of its third
# round and its scan session
# ==============================================================================

# flow/eco.tcl writes, for each of the two sessions, a header line, one
# tab-separated line per target (name, figure, bound, min or max, detail)
# and an end line, whether or not the session met its targets, and goes on.
# This check judges every figure against its bound itself and fails on a
# miss, on a missing or unread report, on a report of the wrong session, on
# a target missing from a report, and on a report without its end line.
#
# With --pending, a miss whose key (eco_closure/SESSION/TARGET, with * as
# in the sign-off's keys) stands in that file is printed as open and does
# not fail the check; a row of this check under which nothing is missed
# fails it, since it must be removed. A report that cannot be judged fails
# whatever the file lists.

import argparse
import fnmatch
import sys

COMMON = ["router_violations", "antenna_nets", "setup_ns", "hold_ns",
          "electrical_pins", "fanout_pins", "clock_pin_slew_ns"]
REQUIRED = {
    "third": COMMON + ["core_clock_spread_ns"],
    "scan": ["hold_repair_ns"] + COMMON,
}


def read_report(mode, path):
    """The targets of one report as (name, figure, bound, kind, detail), and
    the reasons that it cannot be judged."""
    errors = []
    items = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        return items, [f"cannot read {path}: {error}"]
    lines = [line for line in lines if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != f"mode\t{mode}":
        errors.append(f"{path}: the first line is not 'mode<TAB>{mode}'")
        return items, errors
    if lines[-1] != "end":
        errors.append(f"{path}: no end line (truncated report)")
    for line in lines[1:]:
        if line == "end":
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            errors.append(f"{path}: unread line: {line!r}")
            continue
        name, figure, bound, kind, detail = fields
        try:
            figure_value = float(figure)
            bound_value = float(bound)
        except ValueError:
            errors.append(f"{path}: unread figure or bound: {line!r}")
            continue
        if kind not in ("min", "max"):
            errors.append(f"{path}: kind is neither min nor max: {line!r}")
            continue
        items.append((name, figure_value, bound_value, kind, detail))
    names = [item[0] for item in items]
    for name in REQUIRED[mode]:
        if names.count(name) != 1:
            errors.append(f"{path}: target {name} appears {names.count(name)} times, not once")
    for name in names:
        if name not in REQUIRED[mode]:
            errors.append(f"{path}: unknown target {name}")
    return items, errors


parser = argparse.ArgumentParser()
parser.add_argument("--third", required=True, help="closure report of the third round")
parser.add_argument("--scan", required=True, help="closure report of the scan session")
parser.add_argument("--pending", help="list of open items (signoff/pending)")
args = parser.parse_args()


def read_pending(path):
    """This check's rows of the list of open items, as {key: reason}."""
    rows = {}
    if path is None:
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith("eco_closure/"):
            if not reason.strip():
                sys.exit(f"FAIL eco_closure: {path}: row {key} gives no figure or cause")
            rows[key] = reason.strip()
    return rows


pending = read_pending(args.pending)
used = set()

errors = []
missed = []
opened = []
for mode, path in (("third", args.third), ("scan", args.scan)):
    items, report_errors = read_report(mode, path)
    errors += report_errors
    for name, figure, bound, kind, detail in items:
        met = figure >= bound if kind == "min" else figure <= bound
        key = f"eco_closure/{mode}/{name}"
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        verdict = "met" if met else ("OPEN" if rows else "MISS")
        print(f"{mode:6s} {name:22s} {figure:10.4f}  {kind} {bound:8.4f}  {verdict:4s}  {detail}")
        if not met:
            if rows:
                used.update(rows)
                opened.append(f"{key} {figure:.4f} ({kind} {bound:.4f})")
            else:
                missed.append(f"{mode} {name} {figure:.4f} ({kind} {bound:.4f})")

stale = sorted(set(pending) - used)
for error in errors:
    print(f"error: {error}")
for row in stale:
    print(f"error: pending row {row} has no miss under it and must be removed")
if errors:
    sys.exit(f"FAIL eco_closure: {len(errors)} reports or lines cannot be judged")
if missed or stale:
    reasons = []
    if missed:
        reasons.append(f"{len(missed)} targets missed and not listed as pending: " + "; ".join(missed))
    if stale:
        reasons.append(f"{len(stale)} pending rows with nothing missed under them: " + "; ".join(stale))
    sys.exit("FAIL eco_closure: " + "; ".join(reasons))
if opened:
    print(f"OPEN eco_closure: {len(opened)} targets missed, each listed as pending: " + "; ".join(opened))
else:
    print("PASS eco_closure")
