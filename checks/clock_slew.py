#!/usr/bin/env python3
"""Transition at every pin of the clock trees at SS, TT and FF, against the clock-net limit."""

import argparse
import os

from layout_views import read_layout
from run_timing import parasitics_kind, run_corners

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sdc", required=True, help="functional constraints")
parser.add_argument("--out", default="build/checks/clock_slew")
parser.add_argument("--spef", help="parasitics for each corner, CORNER in the path stands for its name")
parser.add_argument("--corners", default="SS TT FF")
parser.add_argument("--clocks", default="clk ring_clk", help="clock ports, each the root of a tree")
parser.add_argument("--max-transition", type=float, default=60.0, help="ps")
parser.add_argument("--worst", type=int, default=10, help="nets listed per corner")
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)
corners = arguments.corners.split()
clocks = arguments.clocks.split()
_, parasitics = parasitics_kind(layout, arguments.spef)
os.environ["CHECK_CLOCK_PORTS"] = " ".join(clocks)
runs = [(corner, corner, arguments.sdc) for corner in corners]
outputs, faults = run_corners("clock_slews.tcl", layout, runs, arguments.out, arguments.spef)
faults = list(faults)

print(f"layout {arguments.def_file} ({layout.stage()}), parasitics {parasitics}")
print("worst of rise and fall at every driver and load pin of every net from each clock port down through "
      "buffers, inverters and clock gates to the register and macro clock pins")
limit = arguments.max_transition
worst = {}
for corner in corners:
    pins = {}
    nets = {clock: set() for clock in clocks}
    sinks = {}
    with open(outputs[corner]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net" and len(fields) == 4:
                    nets[fields[1]].add(fields[2])
                elif fields[0] == "pin" and len(fields) == 7:
                    _, clock, net, pin, kind, master, slew = fields
                    pins[(clock, pin)] = (float(slew), net, kind, master)
                elif fields[0] == "sink" and len(fields) == 3:
                    sinks[fields[1]] = fields[2].split(",")
                else:
                    raise ValueError
            except (ValueError, KeyError):
                faults.append(f"{corner}: unreadable line {number} of {outputs[corner]}: {line.strip()[:80]}")

    # A register clocked in the timer but not met on the walk lies on a tree that was not read
    walked = {pin for _, pin in pins}
    unread = sorted(pin for pin in sinks if pin not in walked)
    if unread:
        faults.append(f"{corner}: {len(unread)} clocked register pins not on any walked tree, first {unread[0]}")

    print()
    print(f"{corner}: {'clock':9} {'nets':>6} {'pins':>6} {'worst ps':>9}  worst pin")
    by_net = {}
    for clock in clocks:
        found = {pin: value for (tree, pin), value in pins.items() if tree == clock}
        if not found or not nets[clock]:
            faults.append(f"{corner}: no tree found below {clock}")
            continue
        pin = max(found, key=lambda name: found[name][0])
        slew, net, _, master = found[pin]
        print(f"{'':{len(corner) + 2}}{clock:9} {len(nets[clock]):6d} {len(found):6d} {slew:9.1f}  {pin} ({master}, "
              f"net {net})")
        for name, (slew, net, kind, master) in found.items():
            if slew > by_net.get(net, (-1.0,))[0]:
                by_net[net] = (slew, name, master, clock)
            if slew > limit:
                faults.append(f"{corner}: {name} ({master}, {kind} on {net}) {slew:.1f} ps, over {limit:g}")
        previous = worst.get(clock, (-1.0, "", ""))
        if found[pin][0] > previous[0]:
            worst[clock] = (found[pin][0], corner, pin)

    print(f"worst nets at {corner}:")
    for net, (slew, name, master, clock) in sorted(by_net.items(), key=lambda item: -item[1][0])[:arguments.worst]:
        print(f"  {slew:7.1f} ps  {net:40} {name} ({master}, {clock})")

figures = ", ".join(f"{clock} {worst[clock][0]:.1f} ps ({worst[clock][1]}, {worst[clock][2]})"
                    for clock in clocks if clock in worst)
summary = (f"clock-net transition at {'/'.join(corners)}: {figures or 'no figures'}; limit {limit:g} ps; "
           f"{layout.stage()}, parasitics {parasitics.split(',')[0]}")
print()
for fault in faults[:30]:
    print(f"  fail {fault}")
if len(faults) > 30:
    print(f"  and {len(faults) - 30} more")
if faults:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
