#!/usr/bin/env python3
"""Changes of the ECO by class, their share of the base's instances, and slack of the base and the ECO."""

import argparse
import csv
import os
import sys

CLASSES = ("slew", "setup", "hold", "legalize")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"eco report: {message}")


def read_changes(paths):
    changes = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing change list {path}")
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        for number, row in enumerate(rows, 2):
            if row.get("class") not in CLASSES or row.get("change") not in ("added", "resized", "moved", "removed"):
                fail(f"{path}:{number}: unreadable row {row}")
            # a cell changed again in a later stage keeps its first class
            if row["instance"] in changes:
                changes[row["instance"]]["moved"] |= row["moved"] == "1"
                continue
            changes[row["instance"]] = {"class": row["class"], "change": row["change"], "moved": row["moved"] == "1"}
    return changes


def read_timing(path):
    if not os.path.exists(path):
        fail(f"missing timing report {path}")
    slack = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in CORNERS or fields[1] not in ("setup", "hold"):
                fail(f"{path}:{number}: unreadable line {line.strip()}")
            slack[(fields[0], fields[1])] = float(fields[2])
    if len(slack) != 2 * len(CORNERS):
        fail(f"{path} lacks a corner or a check")
    return slack


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--changes", nargs="+", required=True, help="change lists of the ECO stages, in order")
parser.add_argument("--base-instances", required=True, help="file holding the base's count of cells and macros")
parser.add_argument("--timing-dir", required=True)
parser.add_argument("--budget-percent", type=float, default=4.0)
arguments = parser.parse_args()

changes = read_changes(arguments.changes)
try:
    with open(arguments.base_instances) as stream:
        base = int(stream.read().strip())
except (OSError, ValueError) as error:
    fail(f"no base instance count: {error}")

# moved counts base cells that changed only in place; resized cells that also moved are noted apart
print(f"{'class':10} {'added':>7} {'resized':>8} {'moved':>6} {'removed':>8}")
totals = {"added": 0, "resized": 0, "moved": 0, "removed": 0}
resized_moved = sum(1 for entry in changes.values() if entry["change"] == "resized" and entry["moved"])
for name in CLASSES:
    group = [entry for entry in changes.values() if entry["class"] == name]
    counts = {kind: sum(1 for entry in group if entry["change"] == kind) for kind in totals}
    for kind in totals:
        totals[kind] += counts[kind]
    print(f"{name:10} {counts['added']:7d} {counts['resized']:8d} {counts['moved']:6d} {counts['removed']:8d}")
changed = len(changes)
print(f"{'total':10} {totals['added']:7d} {totals['resized']:8d} {totals['moved']:6d} {totals['removed']:8d}")
share = 100.0 * changed / base
print(f"resized cells that also moved: {resized_moved}")
print(f"changed instances {changed} of the base's {base} = {share:.2f}% (budget {arguments.budget_percent:g}%, "
      f"{int(arguments.budget_percent / 100 * base)} instances)")
# The spare cells are kept free for the fix revision
spares = sorted(name for name in changes if name.startswith("spare_"))
print(f"spares changed = {len(spares)}")
print()

print("worst slack in ps, base and ECO, both under the ECO's constraints")
print(f"{'mode':6} {'corner':6} {'setup base':>10} {'setup ECO':>10} {'hold base':>10} {'hold ECO':>10}")
for mode in ("func", "shift"):
    base_slack = read_timing(os.path.join(arguments.timing_dir, f"eco_timing_base_{mode}.rpt"))
    eco_slack = read_timing(os.path.join(arguments.timing_dir, f"eco_timing_eco_{mode}.rpt"))
    for corner in CORNERS:
        print(f"{mode:6} {corner:6} {base_slack[(corner, 'setup')]:10.1f} {eco_slack[(corner, 'setup')]:10.1f} "
              f"{base_slack[(corner, 'hold')]:10.1f} {eco_slack[(corner, 'hold')]:10.1f}")
if spares:
    fail(f"{len(spares)} spare cells changed, first {spares[0]} ({changes[spares[0]]['change']})")
