"""Frames round the spare clusters on a picture of the layout's cells that covers the die exactly."""

import argparse
import subprocess

from def_reader import read_def
from spare_plan import NAME, cell_widths

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=1.5, help="um of frame round each cluster")
arguments = parser.parse_args()

design = read_def(arguments.def_file, nets=False)
units = design.units
widths = cell_widths()
boxes = {}
for name, component in design.components.items():
    found = NAME.fullmatch(name)
    if not found:
        continue
    x, y = component.x / units, component.y / units
    box = boxes.setdefault(found.group(1, 2), [x, y, x, y])
    box[0], box[1] = min(box[0], x), min(box[1], y)
    box[2], box[3] = max(box[2], x + widths[component.master]), max(box[3], y + 0.27)
if not boxes:
    raise SystemExit(f"spare marks: no spare cluster in {arguments.def_file}")

size = subprocess.run(["identify", "-format", "%w %h", arguments.image], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
die_width = (design.die[2] - design.die[0]) / units
die_height = (design.die[3] - design.die[1]) / units
scale_x, scale_y = width / die_width, height / die_height
draws = []
for x0, y0, x1, y1 in boxes.values():
    left = (x0 - arguments.margin) * scale_x
    right = (x1 + arguments.margin) * scale_x
    top = height - (y1 + arguments.margin) * scale_y
    bottom = height - (y0 - arguments.margin) * scale_y
    draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
subprocess.run(["convert", arguments.image, "-fill", "none", "-stroke", "#ff1010", "-strokewidth", "3"] + draws
               + [arguments.out], check=True)
print(f"spare marks: {len(boxes)} clusters framed on {arguments.out}")
