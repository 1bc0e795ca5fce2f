#!/usr/bin/env python3
"""Expected ECO changes by population (SRAM-input hold, register hold, data slew) against 4% of the instances; fails on a DEF with its hold buffers taken out."""

import argparse
import math

from layout_views import MACROS, read_layout
from run_timing import parasitics_kind, run_corners

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--func-sdc", required=True)
parser.add_argument("--shift-sdc", required=True)
parser.add_argument("--out", default="build/checks/eco_population")
parser.add_argument("--spef", help="parasitics for each corner, CORNER in the path stands for its name")
parser.add_argument("--hold-margin", type=float, default=5.0,
                    help="ps of hold slack that the later hold uncertainty takes away")
parser.add_argument("--slew-window", type=float, nargs=2, default=(80.0, 100.0),
                    help="ps, the later and the base data transition limits")
parser.add_argument("--budget-percent", type=float, default=4.0)
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)
instances = len(layout.standard_cells()) + sum(1 for c in layout.design.components.values() if c.master in MACROS)
_, parasitics = parasitics_kind(layout, arguments.spef)
runs = [(f"{mode}_{corner}", corner, sdc) for mode, sdc in (("func", arguments.func_sdc), ("shift", arguments.shift_sdc))
        for corner in ("FF", "SS")]
outputs, log_faults = run_corners("eco_population.tcl", layout, runs, arguments.out, arguments.spef, clocks="auto")

low, high = arguments.slew_window
faults = list(log_faults)
hold = {"sram": {}, "register": {}}
slew = {}
over = set()
counts = {}
clock_kinds = set()
for label, _, _ in runs:
    counts[label] = {"sram": 0, "register": 0, "slew": 0}
    seen = {"sram": 0, "register": 0, "net": 0}
    with open(outputs[label]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in list(seen) + ["clocks"]:
                faults.append(f"{label}: unreadable line {number}: {line.strip()[:80]}")
                continue
            kind, name, value = fields
            if kind == "clocks":
                clock_kinds.add(name)
                continue
            seen[kind] += 1
            try:
                figure = float(value)
            except ValueError:
                figure = math.inf
            if kind == "net":
                if low < figure <= high:
                    slew[name] = max(slew.get(name, 0.0), figure)
                    counts[label]["slew"] += 1
                elif figure > high and math.isfinite(figure):
                    over.add(name)
            # An unconstrained pin reads as infinite slack
            elif figure < arguments.hold_margin:
                hold[kind][name] = min(hold[kind].get(name, math.inf), figure)
                counts[label][kind] += 1
    if not seen["sram"] or not seen["register"] or not seen["net"]:
        faults.append(f"{label}: no {[k for k, v in seen.items() if not v][0]} figures in {outputs[label]}")

if len(clock_kinds) != 1:
    faults.append(f"the runs disagree on the clocks: {sorted(clock_kinds)}")
clock_kind = "/".join(sorted(clock_kinds))
if clock_kind == "ideal":
    clock_kind = "ideal, the layout has no clock tree yet"
print(f"layout {arguments.def_file} ({layout.stage()}), parasitics {parasitics}")
print(f"clocks {clock_kind}, with the SDC's derates and uncertainty")
print(f"hold slack under {arguments.hold_margin:g} ps, data transition over {low:g} and up to {high:g} ps")
print(f"{'run':10} {'SRAM inputs':>11} {'registers':>9} {'slew nets':>9}")
for label, _, _ in runs:
    print(f"{label:10} {counts[label]['sram']:11d} {counts[label]['register']:9d} {counts[label]['slew']:9d}")
for kind, title in (("sram", "SRAM input"), ("register", "register")):
    worst = sorted(hold[kind].items(), key=lambda item: item[1])[:3]
    if worst:
        print(f"worst {title} hold: " + ", ".join(f"{name} {value:.1f} ps" for name, value in worst))
if over:
    print(f"{len(over)} data nets are over {high:g} ps already, left to the base sign-off")

changes = len(hold["sram"]) + len(hold["register"]) + len(slew)
budget = arguments.budget_percent / 100 * instances
summary = (f"expected ECO changes {changes} (SRAM-input hold {len(hold['sram'])}, register hold "
           f"{len(hold['register'])}, slew {len(slew)}; at least one each) against {budget:.0f}, "
           f"{arguments.budget_percent:g}% of {instances} instances; {layout.stage()}, "
           f"parasitics {parasitics.split(',')[0]}, clocks {clock_kind.split(',')[0]}")
for fault in faults[:20]:
    print(f"  fail {fault}")
if faults:
    print(f"FAIL {summary}")
    raise SystemExit(1)
if changes > budget:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
