"""Read-back of the GDS view: one top cell named after the design, with the die's outline."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

with open(arguments.def_file) as stream:
    for line in stream:
        fields = line.split()
        if fields[:1] == ["UNITS"]:
            units = float(fields[3])
        if fields[:1] == ["DIEAREA"]:
            die = [float(fields[index]) / units for index in (2, 3, 6, 7)]
            break
    else:
        sys.exit(f"no DIEAREA in {arguments.def_file}")

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [arguments.top]:
    faults.append(f"top cells {tops}, expected only {arguments.top}")
box = layout.top_cells()[0].dbbox() if tops else db.DBox()
outline = [box.left, box.bottom, box.right, box.top]
if any(abs(edge - target) > 0.005 for edge, target in zip(outline, die)):
    faults.append(f"outline {outline} differs from the die {die}")

print(f"GDS {arguments.top}: top cells {tops}, outline {box.width():.2f} x {box.height():.2f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
for fault in faults:
    print(f"fault: {fault}")
if faults:
    sys.exit(f"GDS read-back: {len(faults)} faults")
print("GDS read-back: pass")
