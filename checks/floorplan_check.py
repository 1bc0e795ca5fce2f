#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from def_reader import read_def  # noqa: E402
from floorplan_plan import (  # noqa: E402
    BANK_MASTER, DESC_MASTER, MACRO_GRID_X, MACRO_GRID_Y, bank_row, core_box, find_macros,
    macro_sizes, number, pair_gaps, pin_plan, setting, table_places,
)

DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--scan-report", help="chain table written by the flow, compared with the DEF")
parser.add_argument("--growth", type=float, default=6.0,
                    help="points of utilization still to come from the tree and hold repair")
arguments = parser.parse_args()

faults = []


def fault(message):
    faults.append(message)


design = read_def(arguments.def_file)
units = design.units
sizes = macro_sizes()
cell_sizes = {}
for path in setting("FLOW_LEF_FILES").split():
    with open(path) as stream:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.S | re.M):
            cell_sizes[name] = (float(width), float(height))
cx0, cy0, cx1, cy1 = core_box(design)
core_area = (cx1 - cx0) * (cy1 - cy0)


def box_of(component):
    width, height = cell_sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component.x / units, component.y / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


# Utilization: cells, taps and macros over the core
missing = sorted({c.master for c in design.components.values() if c.master not in cell_sizes})
if missing:
    raise SystemExit(f"FAIL no LEF size for {missing[:5]}")
used = 0.0
placed_cells = 0
unplaced = []
for component in design.components.values():
    if component.master.startswith(("FILLER", "DECAP")):
        continue
    width, height = cell_sizes[component.master]
    used += width * height
    if not component.status:
        unplaced.append(component.name)
    if component.master not in sizes and not component.master.startswith("TAPCELL"):
        placed_cells += 1
utilization = 100 * used / core_area
target = number("CORE_UTILIZATION")
if unplaced:
    fault(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
if not target - arguments.growth <= utilization <= target + 0.5:
    fault(f"utilization {utilization:.1f}% lies outside {target - arguments.growth:.1f} to {target:.1f}%")
die_width = (design.die[2] - design.die[0]) / units
die_height = (design.die[3] - design.die[1]) / units
aspect = (cx1 - cx0) / (cy1 - cy0)
if abs(aspect / number("CORE_ASPECT") - 1) > 0.02:
    fault(f"core aspect {aspect:.3f}, not {number('CORE_ASPECT')}")

# Macros: planned place, orientation, grid, status
banks, tables = find_macros(design)
_, bank_places = bank_row(design, sizes)
planned = [(banks[key], bank_places[key]) for key in sorted(banks)]
planned += [(tables[key], place) for key, place in sorted(table_places(design, sizes).items())]
for component, (x, y, orient) in planned:
    actual_x, actual_y = component.x / units, component.y / units
    if component.orient != DEF_ORIENT[orient]:
        fault(f"macro {component.name} is {component.orient}, the plan has {DEF_ORIENT[orient]} ({orient})")
    if abs(actual_x - x) > 1e-3 or abs(actual_y - y) > 1e-3:
        fault(f"macro {component.name} at ({actual_x:.3f}, {actual_y:.3f}), the plan has ({x:.3f}, {y:.3f})")
    if not (on_grid(actual_x, MACRO_GRID_X) and on_grid(actual_y, MACRO_GRID_Y)):
        fault(f"macro {component.name} at ({actual_x:.3f}, {actual_y:.3f}) is off the {MACRO_GRID_X} x {MACRO_GRID_Y} track grid")
    if component.status not in ("FIXED", "FIRM"):
        fault(f"macro {component.name} is {component.status or 'unplaced'}, not fixed")
bank_height = sizes[BANK_MASTER][1]
for (layer, bank), component in banks.items():
    top = component.y / units + bank_height
    if layer == 0 and abs(top - cy1) > 1e-3:
        fault(f"layer 0 bank {component.name} ends at {top:.3f}, not flush with the north core edge {cy1:.3f}")
    if layer == 1 and abs(component.y / units - cy0) > 1e-3:
        fault(f"layer 1 bank {component.name} starts at {component.y / units:.3f}, not flush with the south core edge {cy0:.3f}")
macro_boxes = [box_of(c) for c in design.components.values() if c.master in sizes]
for index, first in enumerate(macro_boxes):
    for second in macro_boxes[index + 1:]:
        if overlaps(first, second):
            fault(f"macros overlap at {first} and {second}")
    if first[0] < cx0 - 1e-6 or first[1] < cy0 - 1e-6 or first[2] > cx1 + 1e-6 or first[3] > cy1 + 1e-6:
        fault(f"macro at {first} leaves the core")

# Keep-outs: halo round each macro and the gaps between pairs
halo = number("MACRO_HALO")
keep_outs = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macro_boxes]
keep_outs += pair_gaps(design, sizes)
for component in design.components.values():
    if component.master in sizes or not component.status:
        continue
    cell = box_of(component)
    for keep_out in keep_outs:
        if overlaps(cell, keep_out):
            fault(f"cell {component.name} at ({cell[0]:.2f}, {cell[1]:.2f}) lies in the keep-out {tuple(round(v, 2) for v in keep_out)}")
            break
placement_blockages = [box for kind, box, soft in design.blockages if kind == "PLACEMENT" and not soft]
for gap in pair_gaps(design, sizes):
    if not any(overlaps(gap, tuple(v / units for v in box)) for box in placement_blockages):
        fault(f"no placement blockage over the gap between pairs at {tuple(round(v, 2) for v in gap)}")

# Pins: edge, layer and bit order as planned
plan, _ = pin_plan(design, sizes)
x0, y0, x1, y1 = (value / units for value in design.die)
for name, edge, layer, position in plan:
    pin = design.pins[name]
    x, y = pin.x / units, pin.y / units
    actual_edge = {abs(x - x0) < 0.1: "W", abs(x - x1) < 0.1: "E", abs(y - y0) < 0.1: "S", abs(y - y1) < 0.1: "N"}.get(True)
    along = y if edge in "WE" else x
    if not pin.status:
        fault(f"pin {name} is not placed")
    elif actual_edge != edge:
        fault(f"pin {name} at ({x:.2f}, {y:.2f}) is on edge {actual_edge}, the plan has {edge}")
    elif pin.layer != layer:
        fault(f"pin {name} is on {pin.layer}, the plan has {layer}")
    elif abs(along - position) > 0.5:
        fault(f"pin {name} at {along:.2f} along edge {edge}, the plan has {position:.2f}")
clock = design.pins["clk"]
if clock.x / units > cx0 + 5.0 or clock.y / units > y0 + 0.1:
    fault(f"clk pin at ({clock.x / units:.2f}, {clock.y / units:.2f}) is not at the southwest corner")

# Routing layers: signals up to the top signal layer, supplies pinned on M9
top_signal = setting("SIGNAL_LAYERS").split("-")[1]
if LAYERS.index(top_signal) > LAYERS.index("M7"):
    fault(f"signal layers reach {top_signal}, above M7")
for pin in design.pins.values():
    if not pin.special and pin.use not in ("POWER", "GROUND") and LAYERS.index(pin.layer) > LAYERS.index(top_signal):
        fault(f"signal pin {pin.name} on {pin.layer}, above {top_signal}")
for layer in design.signal_layers:
    if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_signal):
        fault(f"signal wiring on {layer}, above {top_signal}")
for supply in ("VDD", "VSS"):
    pins = [p for p in design.pins.values() if p.net == supply]
    if not pins or any(p.layer != "M9" for p in pins):
        fault(f"{supply} has no block pins on M9 ({sorted({p.layer for p in pins})})")
    if not {"M8", "M9"} <= design.special_layers.get(supply, set()):
        fault(f"{supply} has no M8 and M9 mesh")

# Scan chains traced through the netlist
pins_of = {}
for net, connections in design.nets.items():
    for instance, pin in connections:
        pins_of[(instance, pin)] = net
drivers = {}
for net, connections in design.nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            if design.pins[pin].direction == "INPUT":
                drivers[net] = ("PIN", pin)
        elif pin in OUTPUT_PINS:
            drivers[net] = (instance, pin)
# Spare flops are tied off and stay on no chain
scan_flops = {name for name, c in design.components.items()
              if c.master.startswith("SDF") and not name.startswith("spare_")}


def clock_port(net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        net = pins_of.get((instance, "CLK")) or pins_of.get((instance, "A"))
    return None


domain = {flop: clock_port(pins_of.get((flop, "CLK"))) for flop in scan_flops}
REPEATERS = ("BUF", "INV", "CKINV", "HB")


def source_flop(net):
    """Driving instance of a net, through buffers and inverters."""
    for _ in range(8):
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        instance = driver[0]
        if not design.components[instance].master.startswith(REPEATERS):
            return instance
        net = pins_of.get((instance, "A"))
    return None


first_stages = set()
for flop in scan_flops:
    source = source_flop(pins_of.get((flop, "D")))
    if source in domain and domain[source] != domain[flop]:
        first_stages.add(flop)

def through_buffers(net):
    """Loads of a net, and of the buffers and inverter pairs that repair put on it."""
    loads = []
    nets = [net]
    visited = set()
    while nets:
        current = nets.pop()
        if current in visited or current is None:
            continue
        visited.add(current)
        for instance, pin in design.nets.get(current, []):
            master = design.components[instance].master if instance in design.components else ""
            if master.startswith(REPEATERS) and pin == "A":
                nets.append(pins_of.get((instance, "Y")))
            else:
                loads.append((instance, pin))
    return loads, visited


chains = []
seen = set()
index = 0
while f"scan_in[{index}]" in design.pins:
    net = design.pins[f"scan_in[{index}]"].net
    chain = []
    while True:
        loads, _ = through_buffers(net)
        following = [inst for inst, pin in loads if pin == "SI" and inst in scan_flops]
        if not following:
            break
        if len(following) > 1:
            fault(f"chain {index} forks at net {net} into {following[:3]}")
        flop = following[0]
        if flop in seen:
            fault(f"chain {index} meets flop {flop} a second time")
            break
        seen.add(flop)
        chain.append(flop)
        net = pins_of.get((flop, "QN"))
    _, reached = through_buffers(net)
    reaches = design.pins[f"scan_out[{index}]"].net in reached
    if not chain:
        fault(f"chain {index} from scan_in[{index}] reaches no scan flop")
    elif not reaches:
        fault(f"chain {index} ends at {chain[-1]}, which does not reach scan_out[{index}]")
    elif chain[-1] in first_stages:
        fault(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
    clocks = {domain[flop] for flop in chain}
    if len(clocks) > 1:
        fault(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
    chains.append((index, "/".join(sorted(map(str, clocks))), chain))
    index += 1
counts = {"clk": int(number("SCAN_CHAINS_CLK")), "ring_clk": int(number("SCAN_CHAINS_RING_CLK"))}
for clock, wanted in counts.items():
    found = [c for c in chains if c[1] == clock]
    if len(found) != wanted:
        fault(f"{len(found)} chains on {clock}, the plan has {wanted}")
    lengths = [len(c[2]) for c in found]
    if lengths and max(lengths) - min(lengths) > 2:
        fault(f"chains on {clock} are unbalanced, lengths {lengths}")
left_out = scan_flops - seen
if left_out:
    fault(f"{len(left_out)} scan flops are on no chain, first {sorted(left_out)[0]}")
if arguments.scan_report:
    with open(arguments.scan_report) as stream:
        reported = {int(words[0]): int(words[2]) for words in (line.split() for line in stream) if words and words[0].isdigit()}
    for chain_index, _, chain in chains:
        if reported.get(chain_index) != len(chain):
            fault(f"chain {chain_index} has {len(chain)} flops, the flow reported {reported.get(chain_index)}")

print(f"die {die_width:.3f} x {die_height:.3f} um, core {cx1 - cx0:.3f} x {cy1 - cy0:.3f} um")
print(f"utilization {utilization:.1f}% (cells, taps and macros over the core), {placed_cells} placed standard cells")
print("scan chains: " + ", ".join(f"{i} {clock} {len(chain)}" for i, clock, chain in chains))
if faults:
    for message in faults[:40]:
        print(f"FAIL {message}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    sys.exit(1)
print("PASS floorplan and scan")
