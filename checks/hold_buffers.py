#!/usr/bin/env python3
"""Hold buffers' share of the standard-cell area against 10%; fails on a DEF with buffers renamed as hold buffers."""

import argparse
import re
from collections import Counter

from layout_views import flavour, read_layout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--max-percent", type=float, default=10.0)
parser.add_argument("--pattern", default=r"hold\d+", help="instance names that hold repair gives its buffers")
parser.add_argument("--record", help="list of hold buffers that the flow wrote, one instance a line")
parser.add_argument("--require", action="store_true",
                    help="the layout has been through hold repair, so finding no hold buffer is a fault")
arguments = parser.parse_args()

layout = read_layout(arguments.def_file)
cells = layout.standard_cells()
names = dict(cells)
pattern = re.compile(arguments.pattern)

# Hold buffers: named by the repair, listed by the flow, or an RVT buffer or delay cell, since the flow keeps
# RVT for hold buffers alone
found = {name for name, master in cells if pattern.fullmatch(name)}
found |= {name for name, master in cells if flavour(master) == "R" and master.startswith(("BUF", "HB"))}
if arguments.record:
    try:
        with open(arguments.record) as stream:
            listed = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    except OSError as error:
        print(f"FAIL cannot read the hold buffer record: {error}")
        raise SystemExit(1)
    absent = sorted(listed - set(names))
    if absent:
        print(f"FAIL {len(absent)} hold buffers of the record are not in the layout, first {absent[0]}")
        raise SystemExit(1)
    found |= listed
not_buffers = sorted(name for name in found if not names[name].startswith(("BUF", "HB", "INV")))
if not_buffers:
    print(f"FAIL {len(not_buffers)} cells taken for hold buffers are no buffers, first {not_buffers[0]} "
          f"({names[not_buffers[0]]})")
    raise SystemExit(1)

total_area = sum(layout.area(master) for _, master in cells)
hold_area = sum(layout.area(names[name]) for name in found)
masters = Counter(names[name] for name in found)
print(f"layout {arguments.def_file} ({layout.stage()})")
print(f"hold buffers: instances named like '{arguments.pattern}', every RVT buffer or delay cell"
      + (f", and the {arguments.record} list" if arguments.record else ""))
for master, count in masters.most_common():
    print(f"  {master:28} {count:6d}")
share = 100 * hold_area / total_area
summary = (f"hold buffers {len(found)}, {hold_area:.1f} of {total_area:.1f} um2 standard-cell area = {share:.2f}% "
           f"against {arguments.max_percent:g}% at most, {layout.stage()}")
if arguments.require and not found:
    print(f"FAIL no hold buffer found in a layout that has been through hold repair; {summary}")
    raise SystemExit(1)
if share >= arguments.max_percent:
    print(f"FAIL {summary}")
    raise SystemExit(1)
print(f"PASS {summary}")
