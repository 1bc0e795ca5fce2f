#!/usr/bin/env python3
"""Spare clusters of a layout: contents, ties, leaf clock nets, reach over the standard cells and stock near the fix's logic; fails on a DEF with clusters taken out."""

import argparse
import csv
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

from layout_views import MACROS, PHYSICAL_ONLY, PLATFORM_DIR, lef_files, lib_files, read_layout

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from spare_plan import CLUSTER, KINDS, MASTERS, NAME  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
LOGIC_KINDS = ("nand2", "nor2", "and3", "or3", "aoi22", "oai22", "xor2")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--change-count", required=True, help="the fix's gates by kind and area (kind, count, area)")
parser.add_argument("--logic", nargs="+", action="append", default=[], metavar="AREA REGISTERS [SOURCES]",
                    help="the fix's logic in one area: registers by pattern, with their D cones, limited to the "
                         "fan-out of the SOURCES registers where given, else to --cone-depth levels")
parser.add_argument("--cone-depth", type=int, default=2)
parser.add_argument("--multiple", type=float, default=3.0, help="spares wanted near the fix's logic per gate")
parser.add_argument("--max-transition", type=float, default=80.0, help="ps at the spare's load pin, SS")
parser.add_argument("--input-transition", type=float, default=40.0, help="ps at the spare's input, SS")
parser.add_argument("--load-pin", default="NAND2x1_ASAP7_75t_L/A", help="the typical input pin that a spare drives")
parser.add_argument("--reach", type=float, help="um, in place of the reach derived from Liberty")
parser.add_argument("--used", help="the fix's spares report (fix_spares.tsv): the spares it names may be wired")
parser.add_argument("--out", default="build/checks/spare_map")
arguments = parser.parse_args()

faults = []

# Spares that the fix wired, from its report; none on the base and the stepping
used = set()
if arguments.used:
    if not os.path.exists(arguments.used):
        print(f"FAIL spare map: no report of the fix's spares {arguments.used}")
        raise SystemExit(1)
    with open(arguments.used) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "spare" not in header:
            print(f"FAIL spare map: {arguments.used} has no spare column")
            raise SystemExit(1)
        column = header.index("spare")
        used = {line.rstrip("\n").split("\t")[column] for line in stream if line.strip()}
    if not used:
        print(f"FAIL spare map: {arguments.used} names no spare")
        raise SystemExit(1)


def fault(message):
    faults.append(message)


def fail(message):
    print(f"FAIL spare map: {message}")
    raise SystemExit(1)


# Reach: the wire length at which the weakest logic spare's load pin sees the transition limit at SS
def liberty_text(master):
    for path in lib_files("SS"):
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = text.find(f"cell ({master})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        return text, text[start:end if end > 0 else len(text)]
    fail(f"no SS Liberty view of {master}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(library, body):
    template = re.match(r"\s*\((\w+)\)", body).group(1)
    variables = re.search(rf"lu_table_template \({template}\) \{{(.*?)\}}", library, re.S)
    if not variables or "variable_1 : input_net_transition" not in variables.group(1):
        fail(f"Liberty template {template} does not index input transition first")
    first = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
    second = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
    values = numbers(re.search(r"values \((.*?)\);", body, re.S).group(1).replace("\\", ""))
    if len(values) != len(first) * len(second):
        fail(f"Liberty table {template} holds {len(values)} values, not {len(first)} x {len(second)}")
    return first, second, [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]


def lookup(found, slew, load):
    """Bilinear in the table, straight on past its last points."""
    first, second, values = found

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    low = values[i][j] + v * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + v * (values[i + 1][j + 1] - values[i + 1][j])
    return low + u * (high - low)


def output_tables(master):
    library, cell = liberty_text(master)
    tables = []
    for pin_body in re.split(r"\n\s*pin \(", cell)[1:]:
        if "direction : output" not in pin_body.split("timing ()")[0]:
            continue
        for timing in pin_body.split("timing ()")[1:]:
            for kind in ("rise_transition", "fall_transition"):
                found = re.search(rf"{kind} (\(\w+\) \{{.*?\}})", timing, re.S)
                if found:
                    tables.append(table(library, found.group(1)))
    if not tables:
        fail(f"no output transition table for {master}")
    return tables


def pin_capacitance(master, pin):
    _, cell = liberty_text(master)
    found = re.search(rf"pin \({pin}\) \{{.*?\bcapacitance : ([\d.]+);", cell, re.S)
    if not found:
        fail(f"no capacitance of {master}/{pin} in Liberty")
    return float(found.group(1))


def wire_rc():
    path = os.path.join(PLATFORM_DIR, "setRC.tcl")
    try:
        with open(path) as stream:
            found = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", stream.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} sets no signal wire values")
    return float(found.group(1)) * 1000.0, float(found.group(2))


def load_transition(tables, length, ohms, farads, pin):
    """Driver transition into the whole load, slowed by the wire's Elmore delay to the load pin."""
    wire = farads * length
    worst = 0.0
    for found in tables:
        driver = lookup(found, arguments.input_transition, wire + pin)
        elmore = ohms * length * (wire / 2 + pin) * 1e-3
        worst = max(worst, math.hypot(driver, math.log(9) * elmore))
    return worst


def reach_of(master, ohms, farads, pin):
    tables = output_tables(master)
    if load_transition(tables, 0.0, ohms, farads, pin) >= arguments.max_transition:
        return 0.0
    low, high = 0.0, 1000.0
    for _ in range(60):
        middle = (low + high) / 2
        if load_transition(tables, middle, ohms, farads, pin) < arguments.max_transition:
            low = middle
        else:
            high = middle
    return low


ohms, farads = wire_rc()
load_master, load_name = arguments.load_pin.split("/")
load = pin_capacitance(load_master, load_name)
reaches = {kind: reach_of(MASTERS[kind], ohms, farads, load) for kind in ("inv", "buf") + LOGIC_KINDS}
weakest = min(LOGIC_KINDS, key=lambda kind: reaches[kind])
reach = arguments.reach if arguments.reach is not None else reaches[weakest]

# Change count of the fix
try:
    with open(arguments.change_count, newline="") as stream:
        rows = list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))
except OSError as error:
    fail(f"cannot read the change count: {error}")
areas = [entry[0] for entry in arguments.logic]
wanted = defaultdict(Counter)
for number, row in enumerate(rows, 2):
    try:
        kind, count, area = row["kind"].strip(), int(row["count"]), row["area"].strip()
    except (KeyError, AttributeError, TypeError, ValueError):
        fail(f"{arguments.change_count}:{number}: unreadable row {row}")
    if kind not in KINDS or area not in areas or count < 0:
        fail(f"{arguments.change_count}:{number}: kind {kind} or area {area} unknown (kinds {' '.join(KINDS)}, "
             f"areas {' '.join(areas)})")
    wanted[area][kind] += count
if not rows:
    fail(f"{arguments.change_count} lists no gate")

# Layout, read whole: every section's count as declared, and the closing line
layout = read_layout(arguments.def_file, nets=True)
design = layout.design
units = design.units
with open(arguments.def_file) as stream:
    text = stream.read()
declared = {name: int(count) for name, count in re.findall(r"^(COMPONENTS|NETS) (\d+) ;", text, re.M)}
if not re.search(r"^END DESIGN\s*$", text, re.M):
    fail(f"{arguments.def_file} has no END DESIGN line")
for name, found in (("COMPONENTS", design.components), ("NETS", design.nets)):
    if declared.get(name) != len(found):
        fail(f"{arguments.def_file} declares {declared.get(name)} {name} and {len(found)} were read")
del text
pins_of = {}
nets_of = defaultdict(list)
for net, connections in design.nets.items():
    for instance, pin in connections:
        pins_of[(instance, pin)] = net
        nets_of[instance].append((pin, net))


def centre(component):
    width, height = layout.sizes[component.master]
    return component.x / units + width / 2, component.y / units + height / 2


# Input pins of the spares' cells, from the kit's LEF
input_pins = defaultdict(list)
for path in lef_files():
    with open(path) as stream:
        text = stream.read()
    for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        if master not in MASTERS.values():
            continue
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body):
                input_pins[master].append(pin)
missing_views = sorted(set(MASTERS.values()) - set(input_pins) - {MASTERS["tiehi"], MASTERS["tielo"]})
if missing_views:
    fail(f"no input pins in the LEF for {', '.join(missing_views)}")


# Clusters and their cells
clusters = defaultdict(dict)
for name, component in design.components.items():
    if not name.startswith("spare_"):
        continue
    found = NAME.fullmatch(name)
    if not found:
        fault(f"{name} is named like a spare but not by the pattern spare_xXXX_yYYY_KIND_INDEX")
        continue
    cluster = f"spare_x{found.group(1)}_y{found.group(2)}"
    kind = found.group(3)
    if MASTERS.get(kind) != component.master:
        fault(f"{name} is a {component.master}, not the {kind} spare {MASTERS.get(kind)}")
    if component.status != "FIXED":
        fault(f"{name} is {component.status or 'unplaced'}, not FIXED")
    clusters[cluster][(kind, int(found.group(4)))] = component
if not clusters:
    fail(f"{arguments.def_file} holds no spare cluster")

boxes = {}
for cluster, cells in sorted(clusters.items()):
    expected = {(kind, index) for kind, _, count in CLUSTER for index in range(count)}
    missing = sorted(expected - set(cells))
    extra = sorted(set(cells) - expected)
    if missing:
        fault(f"{cluster} lacks {', '.join(f'{kind}_{index}' for kind, index in missing)}")
    if extra:
        fault(f"{cluster} has cells beyond its kinds: {', '.join(f'{kind}_{index}' for kind, index in extra)}")
    x0 = min(c.x for c in cells.values()) / units
    y0 = min(c.y for c in cells.values()) / units
    x1 = max(c.x / units + layout.sizes[c.master][0] for c in cells.values())
    y1 = max(c.y / units + layout.sizes[c.master][1] for c in cells.values())
    boxes[cluster] = (x0, y0, x1, y1)
    if cluster != f"spare_x{int(math.floor(x0 + 1e-6)):03d}_y{int(math.floor(y0 + 1e-6)):03d}":
        fault(f"{cluster} has its lower-left corner at ({x0:.3f}, {y0:.3f}) um, which its name does not give")

    # Ties: every input on the cluster's tie-low net, outputs open, and the tie nets the cluster's own
    low_net = f"{cluster}_lo"
    high_net = f"{cluster}_hi"
    for (kind, index), component in cells.items():
        name = f"{cluster}_{kind}_{index}"
        if name in used:
            continue
        for pin, net in nets_of.get(name, []):
            if kind == "tiehi" or (kind == "tielo" and pin == "L"):
                expected_net = high_net if kind == "tiehi" else low_net
                if net != expected_net:
                    fault(f"{name}/{pin} is on {net}, not {expected_net}")
            elif pin in OUTPUT_PINS:
                fault(f"{name}/{pin} drives {net}; a spare's output is left open")
            elif net != low_net:
                fault(f"{name}/{pin} is on {net}, not the tie net {low_net}")
    for instance, pin in design.nets.get(low_net, []) + design.nets.get(high_net, []):
        if not instance.startswith(cluster + "_") and instance not in used:
            fault(f"tie net of {cluster} reaches {instance}/{pin}, outside the cluster")
    for (kind, index), component in cells.items():
        name = f"{cluster}_{kind}_{index}"
        if name in used:
            continue
        for pin in input_pins[component.master]:
            if (name, pin) not in pins_of:
                fault(f"{name}/{pin} is on no net, not tied")


# Every standard cell's distance to the nearest cluster, Manhattan from the cell's centre to the cluster's outline
names = sorted(boxes)
box_array = numpy.array([boxes[name] for name in names])
cells = [(name, component) for name, component in design.components.items()
         if component.master not in MACROS and not component.master.startswith(PHYSICAL_ONLY)
         and not name.startswith("spare_") and component.status]
points = numpy.array([centre(component) for _, component in cells])


def distances(point_array):
    dx = numpy.maximum(numpy.maximum(box_array[None, :, 0] - point_array[:, None, 0], 0),
                       point_array[:, None, 0] - box_array[None, :, 2])
    dy = numpy.maximum(numpy.maximum(box_array[None, :, 1] - point_array[:, None, 1], 0),
                       point_array[:, None, 1] - box_array[None, :, 3])
    return numpy.maximum(dx, 0) + numpy.maximum(dy, 0)


nearest = numpy.concatenate([distances(points[start:start + 4000]).min(axis=1)
                             for start in range(0, len(points), 4000)])
worst_index = int(nearest.argmax())
worst_cell, worst_component = cells[worst_index]
worst_point = points[worst_index]
percentile = float(numpy.percentile(nearest, 95))
if nearest.max() > reach:
    beyond = int((nearest > reach).sum())
    fault(f"{beyond} standard cells lie beyond the {reach:.1f} um reach, farthest {worst_cell} at "
          f"({worst_point[0]:.1f}, {worst_point[1]:.1f}) um, {nearest.max():.1f} um from a cluster")

# Clock domains of the registers, and the ungated leaf nets that clock them
drivers = {}
for net, connections in design.nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            if design.pins[pin].direction == "INPUT":
                drivers[net] = ("PIN", pin)
        elif pin in OUTPUT_PINS:
            drivers[net] = (instance, pin)


def clock_source(net):
    """Clock port above a net, and whether a clock gate stands between."""
    gated = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        instance, pin = driver
        if instance == "PIN":
            return pin, gated
        master = design.components[instance].master
        if master.startswith("ICG"):
            gated = True
            net = pins_of.get((instance, "CLK"))
        else:
            net = pins_of.get((instance, "A"))
    return None, gated


leaf_sinks = defaultdict(list)
register_points = {"clk": [], "ring_clk": []}
for name, component in design.components.items():
    if name.startswith("spare_") or not REGISTER.match(component.master) or component.master.startswith("ICG"):
        continue
    net = pins_of.get((name, "CLK"))
    domain, gated = clock_source(net)
    if domain in register_points:
        register_points[domain].append(centre(component))
        if not gated:
            leaf_sinks[(domain, net)].append(centre(component))
for domain, found in register_points.items():
    if not found:
        fault(f"no register is clocked from {domain}")
domain_arrays = {domain: numpy.array(found) for domain, found in register_points.items() if found}
leaf_report = {}
for cluster, (x0, y0, x1, y1) in boxes.items():
    middle = numpy.array([[(x0 + x1) / 2, (y0 + y1) / 2]])
    votes = []
    for domain, array in domain_arrays.items():
        spans = numpy.abs(array - middle).sum(axis=1)
        votes += [(value, domain) for value in numpy.sort(spans)[:16]]
    domain = Counter(found for _, found in sorted(votes)[:16]).most_common(1)[0][0]
    best = None
    for (net_domain, net), sinks in leaf_sinks.items():
        if net_domain != domain:
            continue
        spans = numpy.abs(numpy.array(sinks) - middle).sum(axis=1).min()
        if best is None or spans < best[1]:
            best = (net, spans)
    if best is None:
        fault(f"{cluster}: no ungated leaf net of {domain}")
        leaf_report[cluster] = (domain, "-", float("nan"))
    else:
        leaf_report[cluster] = (domain, best[0], best[1])

# The fix's logic and the spares within reach of it
outputs_of = defaultdict(list)
inputs_of = defaultdict(list)
for (instance, pin), net in pins_of.items():
    if instance == "PIN":
        continue
    (outputs_of if pin in OUTPUT_PINS else inputs_of)[instance].append(net)
loads = defaultdict(list)
for net, connections in design.nets.items():
    for instance, pin in connections:
        if instance != "PIN" and pin not in OUTPUT_PINS:
            loads[net].append(instance)


# On the fix's layout the spares that it wired drive the registers' D pins, so the cone goes on through them to
# the logic behind, as it does on the stepping, rather than stop at the registers.
def is_logic(instance):
    component = design.components.get(instance)
    return component is not None and not REGISTER.match(component.master) and component.master not in MACROS \
        and (not instance.startswith("spare_") or instance in used)


def fan_in(registers, depth):
    found = set()
    frontier = [pins_of.get((register, "D")) for register in registers]
    level = 0
    while frontier and (depth is None or level < depth):
        following = []
        for net in frontier:
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] in found or not is_logic(driver[0]):
                continue
            found.add(driver[0])
            following += inputs_of[driver[0]]
        frontier = following
        level += 1
    return found


def fan_out(registers):
    found = set()
    frontier = [net for register in registers for net in outputs_of[register]]
    while frontier:
        following = []
        for net in frontier:
            for instance in loads.get(net, []):
                if instance in found or not is_logic(instance):
                    continue
                found.add(instance)
                following += outputs_of[instance]
        frontier = following
    return found


logic_report = []
for entry in arguments.logic:
    if len(entry) not in (2, 3):
        fail(f"--logic takes an area, a register pattern and an optional source pattern, not {entry}")
    area, pattern = entry[0], re.compile(entry[1])
    registers = sorted(name for name in design.components if pattern.fullmatch(name))
    if not registers:
        fault(f"{area}: no register matches {entry[1]}")
        continue
    if len(entry) == 3:
        sources = [name for name in design.components if re.fullmatch(entry[2], name)]
        if not sources:
            fault(f"{area}: no source register matches {entry[2]}")
            continue
        members = (fan_in(registers, None) & fan_out(sources)) | set(registers)
    else:
        members = fan_in(registers, arguments.cone_depth) | set(registers)
    logic_points = numpy.array([centre(design.components[name]) for name in sorted(members)])
    near = [names[index] for index, value in enumerate(distances(logic_points).min(axis=0)) if value <= reach]
    stock = Counter()
    for cluster in near:
        for (kind, _), component in clusters[cluster].items():
            stock[kind] += 1
    xs, ys = logic_points[:, 0], logic_points[:, 1]
    logic_report.append((area, len(registers), len(members), (xs.min(), ys.min(), xs.max(), ys.max()), near, stock))
    for kind, count in sorted(wanted[area].items()):
        if stock[kind] < arguments.multiple * count:
            fault(f"{area}: {stock[kind]} {kind} spares within reach of the fix's logic, {arguments.multiple:g} x "
                  f"{count} wanted")

# Report
os.makedirs(arguments.out, exist_ok=True)
kind_counts = Counter()
area_by_kind = Counter()
for cells_of in clusters.values():
    for (kind, _), component in cells_of.items():
        kind_counts[kind] += 1
        area_by_kind[kind] += layout.area(component.master)
spare_area = sum(area_by_kind.values())
cell_area = sum(layout.area(component.master) for _, component in cells)
print(f"layout {arguments.def_file} ({layout.stage()})")
print(f"spare clusters {len(clusters)}, spare cells {sum(kind_counts.values())}, area {spare_area:.1f} um2 = "
      f"{100 * spare_area / cell_area:.2f}% of the other standard cells ({cell_area:.1f} um2), "
      f"{100 * spare_area / layout.core_area:.2f} points of utilization")
print(f"{'kind':6} {'cell':22} {'count':>6} {'area um2':>9}")
for kind in KINDS:
    print(f"{kind:6} {MASTERS[kind]:22} {kind_counts[kind]:6d} {area_by_kind[kind]:9.1f}")
print()
print(f"reach at SS: transition {arguments.max_transition:g} ps at one {arguments.load_pin} pin "
      f"({load:.3f} fF), input transition {arguments.input_transition:g} ps, wire {ohms:.1f} ohm/um and "
      f"{farads:.4f} fF/um")
print("  " + ", ".join(f"{kind} {MASTERS[kind].split('_')[0]} {reaches[kind]:.1f} um" for kind in reaches))
print(f"  weakest logic spare {MASTERS[weakest].split('_')[0]}: reach {reaches[weakest]:.1f} um"
      + (f"; checked against {reach:.1f} um as given" if arguments.reach is not None else ""))
print(f"distance from {len(cells)} standard cells to the nearest cluster: maximum {nearest.max():.1f} um "
      f"({worst_cell}), 95th percentile {percentile:.1f} um, mean {nearest.mean():.1f} um")
print()
for area, register_count, member_count, (x0, y0, x1, y1), near, stock in logic_report:
    print(f"fix logic '{area}': {register_count} registers, {member_count} cells in all over "
          f"({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um; {len(near)} clusters within reach")
    for kind in KINDS:
        if wanted[area][kind] or kind in LOGIC_KINDS + ("inv", "buf"):
            print(f"  {kind:6} {stock[kind]:4d} within reach, {wanted[area][kind]:3d} gates of the fix, "
                  f"{arguments.multiple:g} x = {arguments.multiple * wanted[area][kind]:g}")
print()
table_path = os.path.join(arguments.out, "clusters.tsv")
with open(table_path, "w") as stream:
    stream.write("cluster\tx0\ty0\tx1\ty1\tdomain\tleaf_net\tleaf_distance_um\n")
    for cluster in names:
        x0, y0, x1, y1 = boxes[cluster]
        domain, net, span = leaf_report[cluster]
        stream.write(f"{cluster}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\t{domain}\t{net}\t{span:.1f}\n")
domains = Counter(domain for domain, _, _ in leaf_report.values())
farthest = max(leaf_report.items(), key=lambda item: item[1][2] if not math.isnan(item[1][2]) else -1)
print(f"leaf clock nets: {', '.join(f'{count} clusters on {domain}' for domain, count in domains.items())}; "
      f"farthest sink of the named net {farthest[1][2]:.1f} um ({farthest[0]}, {farthest[1][1]}); "
      f"table {table_path}")

summary = (f"spare map: {len(clusters)} clusters, {sum(kind_counts.values())} cells, {spare_area:.1f} um2; "
           f"farthest cell {nearest.max():.1f} um, 95th percentile {percentile:.1f} um, reach {reach:.1f} um; "
           f"{layout.stage()}")
for message in faults[:30]:
    print(f"  fail {message}")
if len(faults) > 30:
    print(f"  and {len(faults) - 30} more")
if faults:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
