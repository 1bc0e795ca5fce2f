"""Places every signal port on its interface's edge, in bit order."""

import argparse

from def_reader import read_def
from floorplan_plan import macro_sizes, pin_plan

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = read_def(arguments.def_file, nets=False)
x0, y0, x1, y1 = (value / design.units for value in design.die)
places, _ = pin_plan(design, macro_sizes())
lines = []
for name, edge, layer, position in places:
    x, y = {
        "W": (x0, position),
        "E": (x1, position),
        "N": (position, y1),
        "S": (position, y0),
    }[edge]
    raw = design.pins[name].raw
    lines.append(f"place_pin -pin_name {{{raw}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"placed {len(places)} pins")
