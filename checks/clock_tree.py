#!/usr/bin/env python3
"""Clock insertion and skew at SS, TT and FF over every register and macro clock pin; fails on a DEF with a register moved onto the clock port's net."""

import argparse
import os

from layout_views import MACROS, read_layout
from run_timing import parasitics_kind, run_corners

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sdc", required=True, help="functional constraints")
parser.add_argument("--out", default="build/checks/clock_tree")
parser.add_argument("--spef", help="parasitics for each corner, CORNER in the path stands for its name")
parser.add_argument("--corners", default="SS TT FF")
parser.add_argument("--clocks", default="clk ring_clk")
parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
parser.add_argument("--max-skew", type=float, default=80.0, help="ps")
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)
corners = arguments.corners.split()
clocks = arguments.clocks.split()
macros = sorted(name for name, c in layout.design.components.items() if c.master in MACROS)
_, parasitics = parasitics_kind(layout, arguments.spef)
runs = [(corner, corner, arguments.sdc) for corner in corners]
outputs, log_faults = run_corners("clock_arrivals.tcl", layout, runs, arguments.out, arguments.spef)

print(f"layout {arguments.def_file} ({layout.stage()}), parasitics {parasitics}")
# A sink that the tree inverts gets its rise from the falling edge, half a period late, so it fails insertion.
print("latency of the rising edge from the clock port, propagated, OCV derates left out; skew is the spread "
      "of all sinks of a clock")
print(f"{'corner':6} {'clock':9} {'registers':>9} {'macros':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  "
      f"latest sink")
faults = list(log_faults)
worst = {}
spare_pins = set()
for corner in corners:
    sinks = {clock: {} for clock in clocks}
    macro_pins = set()
    with open(outputs[corner]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, master, pin_clocks = fields[:3]
                rise = float(fields[3])
            except ValueError:
                faults.append(f"{corner}: unreadable line {number} of {outputs[corner]}: {line.strip()[:80]}")
                continue
            # A spare flop's clock pin is tied low until a change connects it; the spare map checks its ties
            if not pin_clocks and pin.startswith("spare_"):
                spare_pins.add(pin)
                continue
            if not pin_clocks:
                faults.append(f"{corner}: no clock reaches {pin}")
                continue
            if "," in pin_clocks:
                faults.append(f"{corner}: {pin} is reached by {pin_clocks}")
                continue
            if master in MACROS:
                macro_pins.add(pin.rsplit("/", 1)[0])
            if pin_clocks in sinks:
                sinks[pin_clocks][pin] = (rise, master in MACROS)
    missing = sorted(set(macros) - macro_pins)
    if missing:
        faults.append(f"{corner}: {len(missing)} macro clock pins have no clock, first {missing[0]}")
    for clock in clocks:
        found = sinks[clock]
        if not found:
            faults.append(f"{corner}: no sink of {clock}")
            continue
        latest = max(found, key=lambda pin: found[pin][0])
        earliest = min(found, key=lambda pin: found[pin][0])
        high = found[latest][0]
        low = found[earliest][0]
        registers = sum(1 for _, is_macro in found.values() if not is_macro)
        print(f"{corner:6} {clock:9} {registers:9d} {len(found) - registers:6d} {low:8.1f} {high:8.1f} "
              f"{high - low:8.1f}  {latest}")
        if high > arguments.max_insertion:
            faults.append(f"{corner} {clock}: insertion {high:.1f} ps at {latest}, over {arguments.max_insertion:g}")
        if high - low > arguments.max_skew:
            faults.append(f"{corner} {clock}: skew {high - low:.1f} ps from {earliest} to {latest}, "
                          f"over {arguments.max_skew:g}")
        previous = worst.get(clock, (0.0, 0.0, ""))
        worst[clock] = (max(previous[0], high), max(previous[1], high - low),
                        corner if high - low >= previous[1] else previous[2])

if spare_pins:
    print(f"{len(spare_pins)} spare flop clock pins are tied low and left out")
figures = ", ".join(f"{clock} insertion {worst[clock][0]:.1f} ps, skew {worst[clock][1]:.1f} ps ({worst[clock][2]})"
                    for clock in clocks if clock in worst)
summary = (f"clock tree at {'/'.join(corners)}: {figures or 'no figures'}; limits {arguments.max_insertion:g} and "
           f"{arguments.max_skew:g} ps; {layout.stage()}, parasitics {parasitics.split(',')[0]}")
for fault in faults[:30]:
    print(f"  fail {fault}")
if len(faults) > 30:
    print(f"  and {len(faults) - 30} more")
if faults:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
