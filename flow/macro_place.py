"""Places the grid banks and descriptor tables, and blocks the gaps between bank pairs."""

import argparse

from def_reader import read_def
from floorplan_plan import bank_row, find_macros, macro_sizes, pair_gaps, table_places

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = read_def(arguments.def_file, nets=False)
sizes = macro_sizes()
banks, tables = find_macros(design)
_, bank_places = bank_row(design, sizes)
lines = []

for key in sorted(bank_places):
    x, y, orient = bank_places[key]
    lines.append(f"place_macro -macro_name {{{banks[key].raw}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")

for key, (x, y, orient) in sorted(table_places(design, sizes).items()):
    lines.append(f"place_macro -macro_name {{{tables[key].raw}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")

# Back-to-back gaps between pairs are too narrow for useful rows
for x0, y0, x1, y1 in pair_gaps(design, sizes):
    lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")

with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"placed {len(banks)} banks and {len(tables)} descriptor tables")
