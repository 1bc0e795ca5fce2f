#!/usr/bin/env python3
"""Extremes of the ring ports' tables in the timing models that make views writes."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("slow", help="the SS model, udine_ulgb_SS.lib")
parser.add_argument("fast", help="the FF model, udine_ulgb_FF.lib")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL ring extremes: {message}")
    sys.exit(1)


def blocks(text, pattern):
    for match in re.finditer(pattern, text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail("a group is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match, text[match.end():index]


# (kind, pin, value) for every table of a ring pin against ring_clk
def ring_tables(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = []
    for pin_match, pin_body in blocks(text, r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{'):
        pin = pin_match.group(1)
        if not pin.startswith(("ring_in_", "ring_out_")):
            continue
        for _, timing in blocks(pin_body, r'timing\s*\(\s*\)\s*\{'):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', timing)
            if not related or related.group(1) != "ring_clk":
                continue
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
            kind = kind.group(1) if kind else "combinational"
            for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?'
                                     r'values\s*\(([^)]*)\)', timing, re.S):
                values = [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', table.group(2))]
                if not values:
                    fail(f"{path}: {pin} has a table without values")
                tables.append((table.group(1), kind, pin, values))
    if not tables:
        fail(f"{path} has no table of a ring port against ring_clk")
    return tables


def extreme(tables, select, pick):
    found = [(pick(values), pin) for name, kind, pin, values in tables if select(name, kind)]
    if not found:
        fail("a kind of table is missing")
    return max(found) if pick is max else min(found)


slow = ring_tables(arguments.slow)
fast = ring_tables(arguments.fast)
is_output = lambda name, kind: name.startswith("cell_")
is_setup = lambda name, kind: not name.startswith("cell_") and "setup" in kind
is_hold = lambda name, kind: not name.startswith("cell_") and "hold" in kind
rows = [
    ("latest clock to output, SS", extreme(slow, is_output, max)),
    ("largest input setup, SS", extreme(slow, is_setup, max)),
    ("earliest clock to output, FF", extreme(fast, is_output, min)),
    ("largest input hold, FF", extreme(fast, is_hold, max)),
]
for label, (value, pin) in rows:
    print(f"{label:32} {value:7.1f} ps  {pin}")
