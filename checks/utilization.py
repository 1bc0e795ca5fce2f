#!/usr/bin/env python3
"""Utilization against the outline's 53% and the placed cell count; fails on a DEF with its core rows cut short."""

import argparse
import re
from collections import Counter

from layout_views import MACROS, flavour, read_layout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--target", type=float, default=53.0, help="utilization of the fixed outline, percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
parser.add_argument("--planned-cells", type=int, default=48000,
                    help="placed cells planned before the clock tree and hold repair")
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)

# Standard cells, taps and macros over the core; fill and decap left out
cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
unplaced = []
for name, component in layout.design.components.items():
    master = component.master
    if master.startswith(("FILLER", "DECAP")):
        continue
    if not component.status:
        unplaced.append(name)
    if master in MACROS:
        macro_area += layout.area(master)
    elif master.startswith("TAPCELL"):
        tap_area += layout.area(master)
    else:
        cell_area += layout.area(master)
utilization = 100 * (cell_area + tap_area + macro_area) / layout.core_area
cells = len(layout.standard_cells())

x0, y0, x1, y1 = layout.core
print(f"layout {arguments.def_file} ({layout.stage()})")
print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um = {layout.core_area:.1f} um2")
print(f"standard cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2")
print(f"placed standard cells {cells} (taps, fill and decap not counted), against about {arguments.planned_cells} "
      f"planned before the clock tree and hold repair, {100 * cells / arguments.planned_cells:.0f}% of it, no bar here")

# Placed cells by origin, from the names that each step gives its cells
CLASSES = (
    ("clock tree", r"clkbuf_.*|clkload.*|clock_(trunk|tap)_.*|.*_clock_buffer"),
    ("port buffers", r"(input|output)\d+|test_mode_port"),
    ("scan-enable tree and chain ends", r"scan_enable_.*|scan_chain_end_buffer_.*"),
    ("hold buffers", r"hold\d+"),
    ("spare cells", r"spare_x.*"),
    ("slew and setup buffers", r"(load_slew|rebuffer|remap|split|wire|max_length|clone|gain)\d+"),
)
classes = Counter()
class_area = Counter()
for name, master in layout.standard_cells():
    found = next((label for label, pattern in CLASSES if re.fullmatch(pattern, name)), None)
    # hold repair also resizes buffers that it finds on a path to RVT, which no other step uses
    if found in (None, "slew and setup buffers", "port buffers") and flavour(master) == "R" \
            and master.startswith(("BUF", "HB")):
        found = "hold buffers"
    found = found or "synthesized logic with scan flops"
    classes[found] += 1
    class_area[found] += layout.area(master)
print(f"{'placed standard cells by origin':40} {'cells':>7} {'area um2':>10}")
for label in ["synthesized logic with scan flops"] + [label for label, _ in CLASSES]:
    print(f"  {label:38} {classes[label]:7d} {class_area[label]:10.1f}")

low = arguments.target - arguments.tolerance
high = arguments.target + arguments.tolerance
summary = (f"utilization {utilization:.2f}% (cells, taps and macros over the core) against {arguments.target:g}% "
           f"+/- {arguments.tolerance:g}, {cells} placed standard cells, {layout.stage()}")
if unplaced:
    print(f"FAIL {len(unplaced)} instances are not placed, first {unplaced[0]}; {summary}")
    raise SystemExit(1)
if not low <= utilization <= high:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
