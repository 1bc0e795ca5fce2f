#!/usr/bin/env python3
"""Workload power by class and unit, from the sign-off power check's instance report."""

import argparse
import json
import math
import re
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser()
parser.add_argument("--tsv", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--report", help="report.json of the same run, for the SRAM additions and the total")
parser.add_argument("--hold-classes", help="hold buffers by the class of their ends, one 'instance<TAB>class' a line, "
                    "as checks/hold_classes.tcl writes it with HOLD_CLASS_INSTANCES for the same layout")
parser.add_argument("--limits", help="limits with power.macro_mw, by default signoff/NAME.limits.toml of the report")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    raise SystemExit(1)


HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = {"fakeram_256x128": "grid banks, kit view", "fakeram7_128x64": "descriptor memories, kit view"}
STANDARD_CELL = re.compile(r"([A-Z][A-Za-z0-9]*)_ASAP7_75t_(L|R|SL)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LOGIC = re.compile(r"(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|A2O|O2A|MAJ|FA|HA|TIE)")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Clock tree: the flow's trunk, taps, strips, tap delay stages and SRAM clock buffers, and the tree builder's clkbuf_*
CLOCK_TREE = re.compile(r"clock_trunk_\w+|clock_tap_\w+|clock_strip_\w+|clkbuf_\S+|\w+_clock_buffer")

# Spare clusters, ties included: spare_xXXX_yYYY_KIND_INDEX, spare_xXXX_yYYY_lo and _hi
SPARE = re.compile(r"spare_x\d+_y\d+_\w+")

# Hold repair names its buffers holdN, and the flow keeps RVT for hold buffers alone
HOLD = re.compile(r"hold\d+")

# Other buffers by the step that placed them
BUFFER_ORIGINS = [
    ("slew and capacitance repair", re.compile(r"(load_slew|wire|max_length)\d+")),
    ("setup repair", re.compile(r"(rebuffer|remap|split|clone|gain)\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
    ("scan enable tree and test pins", re.compile(r"scan_enable_\w+|scan_chain_end_buffer_\w+|test_mode_port\w*")),
    ("synthesis", re.compile(r"_\d+_|u_\w+\..+")),
]

# Crossbar registers by name
XBAR_REGISTERS = [
    ("bank input register", re.compile(r"g_bank\[\d+\]\.(ce|we|addr|data|g_data\[\d+\]\.data_bits)\b")),
    ("capture register", re.compile(r"cap_data\b|g_bank\[\d+\]\.(read_out|g_capture\[\d+\]\.capture_bits)\b")),
    ("arbiter", re.compile(r"g_bank\[\d+\]\.g_round_robin\.last_grant\b")),
]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def classify(name, cell):
    if cell in MACROS:
        return MACROS[cell], cell
    match = STANDARD_CELL.fullmatch(cell)
    if not match:
        return None
    base, flavour = match.groups()
    if FILL.match(base):
        return "fill, tap and decap", ""
    if SPARE.fullmatch(name):
        return "spare cells", "registers" if REGISTER.match(base) else "logic, buffers and ties"
    if base.startswith("ICG"):
        return "clock gates", unit_of(name)
    if REGISTER.match(base):
        unit = unit_of(name)
        if unit.startswith("u_xbar"):
            rest = name.split(".", 1)[1]
            for label, pattern in XBAR_REGISTERS:
                if pattern.match(rest):
                    return "registers", f"{unit} {label}"
            return None
        return "registers", unit
    if BUFFER.match(base):
        if CLOCK_TREE.fullmatch(name):
            return "clock tree buffers", ""
        if HOLD.fullmatch(name) or flavour == "R" or base.startswith("HB"):
            return "hold buffers", ""
        for label, pattern in BUFFER_ORIGINS:
            if pattern.fullmatch(name):
                return "other buffers and inverters", label
        return None
    if LOGIC.match(base):
        return "other logic", unit_of(name)
    return None


# instance report
tsv = Path(arguments.tsv)
try:
    lines = tsv.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {tsv}: {error}")
if not lines or lines[0].split("\t") != HEADER:
    fail(f"{tsv} does not begin with the header {' '.join(HEADER)}")
if len(lines) < 2:
    fail(f"{tsv} has no instance")

# hold buffers' classes, which must name exactly the buffers that this script calls hold buffers
hold_classes = None
if arguments.hold_classes:
    hold_classes = {}
    try:
        hold_lines = Path(arguments.hold_classes).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.hold_classes}: {error}")
    for number, line in enumerate(hold_lines, start=1):
        fields = line.split("\t")
        if len(fields) != 2 or not all(fields) or fields[0] in hold_classes:
            fail(f"{arguments.hold_classes} line {number}: not 'instance<TAB>class' of a new instance: {line[:80]}")
        hold_classes[fields[0]] = fields[1]
    if not hold_classes:
        fail(f"{arguments.hold_classes} names no hold buffer")

groups = defaultdict(lambda: [0, 0.0])
classes = defaultdict(lambda: [0, 0.0])
macro_counts = defaultdict(int)
seen = set()
file_total = 0.0
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(HEADER):
        fail(f"{tsv} line {number}: {len(fields)} columns, {len(HEADER)} expected: {line[:80]}")
    name, cell = fields[0], fields[1]
    try:
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        fail(f"{tsv} line {number}: a power column is not a number: {line[:80]}")
    if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
        fail(f"{tsv} line {number}: a power column is negative or not finite: {line[:80]}")
    if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
        fail(f"{tsv} line {number}: total_w is not the sum of its parts: {line[:80]}")
    if not name or name in seen:
        fail(f"{tsv} line {number}: instance name empty or repeated: {line[:80]}")
    seen.add(name)
    kind = classify(name, cell)
    if kind is None:
        fail(f"{tsv} line {number}: no class for instance {name} of cell {cell}")
    if hold_classes is not None and kind[0] == "hold buffers":
        if name not in hold_classes:
            fail(f"{tsv} line {number}: hold buffer {name} has no class in {arguments.hold_classes}")
        kind = (kind[0], f"ends: {hold_classes[name]}")
    for table, key in ((groups, kind), (classes, kind[0])):
        table[key][0] += 1
        table[key][1] += total * 1e3
    if cell in MACROS:
        macro_counts[cell] += 1
    file_total += total * 1e3

if hold_classes is not None:
    missing = [name for name in hold_classes if name not in seen]
    if missing:
        fail(f"{len(missing)} hold buffers of {arguments.hold_classes} are not in {tsv}, first {missing[0]}")
    if classes["hold buffers"][0] != len(hold_classes):
        fail(f"{classes['hold buffers'][0]} hold buffers in {tsv}, {len(hold_classes)} in {arguments.hold_classes}")

# sums back to the file
class_total = sum(power for _, power in classes.values())
group_total = sum(power for _, power in groups.values())
if not (math.isclose(class_total, file_total, rel_tol=1e-9) and math.isclose(group_total, file_total, rel_tol=1e-9)):
    fail(f"groups add up to {group_total:.6f} mW and classes to {class_total:.6f} mW, the file to {file_total:.6f} mW")

# the specification's SRAM power on top of the kit's views
report = None
added = {}
if arguments.report:
    try:
        report = json.loads(Path(arguments.report).read_text())
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        macro_power_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw and macro_power_mw from {arguments.report}: {error!r}")
    limits_path = Path(arguments.limits) if arguments.limits else ROOT / f"signoff/{report['name']}.limits.toml"
    try:
        macro_mw = tomllib.loads(limits_path.read_text())["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read power.macro_mw from {limits_path}: {error!r}")
    for cell in MACROS:
        if cell not in macro_mw:
            fail(f"{limits_path} gives no power.macro_mw for {cell}")
        added[cell] = macro_counts[cell] * float(macro_mw[cell])

# table
CLASS_ORDER = ["grid banks, kit view", "descriptor memories, kit view", "registers", "clock gates",
               "clock tree buffers", "hold buffers", "other buffers and inverters", "other logic",
               "spare cells", "fill, tap and decap"]
unknown_classes = set(classes) - set(CLASS_ORDER)
if unknown_classes:
    fail(f"classes without a place in the table: {sorted(unknown_classes)}")
print(f"workload power by group, {tsv}")
print(f"{'group':52} {'instances':>9} {'mW':>9} {'share':>7}")
for name in CLASS_ORDER:
    count, power = classes.get(name, (0, 0.0))
    print(f"{name:52} {count:9d} {power:9.3f} {100 * power / file_total:6.1f}%")
    subgroups = sorted(((key[1], value) for key, value in groups.items() if key[0] == name and key[1]),
                       key=lambda item: -item[1][1])
    if len(subgroups) > 1 or (subgroups and name not in ("grid banks, kit view", "descriptor memories, kit view")):
        for label, (sub_count, sub_power) in subgroups:
            print(f"  {label:50} {sub_count:9d} {sub_power:9.3f} {100 * sub_power / file_total:6.1f}%")
cell_total = file_total - sum(classes[name][1] for name in CLASS_ORDER[:2] if name in classes)
print(f"{'standard cells, fill included':52} {sum(c for n, (c, _) in classes.items() if n not in CLASS_ORDER[:2]):9d} "
      f"{cell_total:9.3f}")
print(f"{'all instances, as the file gives them':52} {len(lines) - 1:9d} {file_total:9.3f}")

if report is None:
    print(f"PASS {len(lines) - 1} instances classed, groups add up to the file's {file_total:.3f} mW")
    raise SystemExit(0)

# totals against the report
kit_macros = sum(power for (name, _), (_, power) in groups.items() if name in CLASS_ORDER[:2])
print()
for cell, power in added.items():
    print(f"{'specification, ' + MACROS[cell].split(',')[0] + ' (' + cell + ')':52} {macro_counts[cell]:9d} "
          f"{power:9.3f}")
total = file_total + sum(added.values())
macros = kit_macros + sum(added.values())
print(f"{'macros, kit views and specification':52} {'':9} {macros:9.3f}   report macro_power_mw {macro_power_mw:.3f}")
print(f"{'workload power':52} {'':9} {total:9.3f}   report power_mw {power_mw:.3f}")
print(f"{'standard cells, power_mw - macro_power_mw':52} {'':9} {power_mw - macro_power_mw:9.3f}")
if not math.isclose(total, power_mw, abs_tol=0.001) or not math.isclose(macros, macro_power_mw, abs_tol=0.001):
    fail(f"the file and the SRAM additions give {total:.3f} mW and {macros:.3f} mW of macros, the report "
         f"{power_mw:.3f} and {macro_power_mw:.3f}")

# The power check's own groups follow the clock network, so they hold the classes by name to the netlist
print()
own_groups = [
    ("clock_power_mw", "clock tree and gates", ["clock tree buffers", "clock gates"]),
    ("sequential_power_mw", "registers", ["registers"]),
    ("combinational_power_mw", "hold, other buffers and logic", ["hold buffers", "other buffers and inverters",
                                                                "other logic"]),
]
spare_parts = {"sequential_power_mw": "registers", "combinational_power_mw": "logic, buffers and ties"}
mismatches = []
for figure, label, names in own_groups:
    ours = sum(classes[name][1] for name in names if name in classes)
    if figure in spare_parts:
        ours += groups.get(("spare cells", spare_parts[figure]), (0, 0.0))[1]
    try:
        theirs = float(figures[figure])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"cannot read {figure} from {arguments.report}: {error!r}")
    print(f"{label:52} {'':9} {ours:9.3f}   report {figure} {theirs:.3f}")
    if not math.isclose(ours, theirs, abs_tol=0.001):
        mismatches.append(f"{figure} {theirs:.3f} against {ours:.3f}")
if mismatches:
    fail(f"classes by name differ from the power check's groups: {', '.join(mismatches)}")
print(f"PASS {len(lines) - 1} instances classed, {file_total:.3f} mW in the file and {sum(added.values()):.3f} mW "
      f"of SRAM additions make the report's {power_mw:.3f} mW")
