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

import argparse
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
args = parser.parse_args()

errors = []
missed = []
for mode, path in (("third", args.third), ("scan", args.scan)):
    items, report_errors = read_report(mode, path)
    errors += report_errors
    for name, figure, bound, kind, detail in items:
        met = figure >= bound if kind == "min" else figure <= bound
        verdict = "met" if met else "MISS"
        print(f"{mode:6s} {name:22s} {figure:10.4f}  {kind} {bound:8.4f}  {verdict:4s}  {detail}")
        if not met:
            missed.append(f"{mode} {name} {figure:.4f} ({kind} {bound:.4f})")

for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(f"FAIL eco_closure: {len(errors)} reports or lines cannot be judged")
if missed:
    sys.exit(f"FAIL eco_closure: {len(missed)} targets missed: " + "; ".join(missed))
print("PASS eco_closure")
