#!/usr/bin/env python3
"""SLVT share of the placed standard cells against 25%; fails on a DEF with cells swapped to SLVT."""

import argparse
from collections import Counter

from layout_views import FLAVOURS, flavour, read_layout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--max-percent", type=float, default=25.0)
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)
cells = layout.standard_cells()
counts = Counter()
areas = Counter()
unknown = []
for name, master in cells:
    kind = flavour(master)
    if kind is None:
        unknown.append(master)
        continue
    counts[kind] += 1
    areas[kind] += layout.area(master)
if unknown:
    print(f"FAIL {len(unknown)} cells have no threshold flavour in their name, first {unknown[0]}")
    raise SystemExit(1)
if not cells:
    print("FAIL no standard cells in the layout")
    raise SystemExit(1)

# Taps, fill and decap are left out of the count
total = len(cells)
total_area = sum(areas.values())
print(f"layout {arguments.def_file} ({layout.stage()})")
print(f"{'flavour':8} {'cells':>7} {'share':>7} {'area um2':>10} {'share':>7}")
for kind in ("L", "SL", "R"):
    print(f"{FLAVOURS[kind]:8} {counts[kind]:7d} {100 * counts[kind] / total:6.1f}% {areas[kind]:10.1f} "
          f"{100 * areas[kind] / total_area:6.1f}%")
share = 100 * counts["SL"] / total
summary = (f"SLVT {counts['SL']} of {total} placed standard cells = {share:.2f}% against {arguments.max_percent:g}% "
           f"at most (area {100 * areas['SL'] / total_area:.1f}%), {layout.stage()}")
if share > arguments.max_percent:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
