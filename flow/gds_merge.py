"""Stream the final DEF to GDS with the cells' own layouts, kept as instances."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="", help="regular expression of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Cells come from their GDS; a macro without one keeps its LEF outline and pins
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise SystemExit(f"expected one top cell, found {len(top_cells)}")
    top = top_cells[0]

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and cell.child_instances() == 0:
            if not (args.black_box and re.fullmatch(args.black_box, cell.name)):
                missing.append(cell.name)
    if missing:
        raise SystemExit(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
