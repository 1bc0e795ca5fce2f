"""Spare clusters: their contents, and legal places on the rows of the floorplan."""

import argparse
import math
import re

from def_reader import read_def
from floorplan_plan import BANK_MASTER, bank_row, core_box, macro_sizes, number, setting

# Cells of one cluster, by kind, with the count of each. Every input is tied to the cluster's tie-low cell.
CLUSTER = (
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("and3", "AND3x1_ASAP7_75t_L", 2),
    ("or3", "OR3x1_ASAP7_75t_L", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("flop", "SDFHx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
)
KINDS = [kind for kind, _, _ in CLUSTER]
MASTERS = {kind: master for kind, master, _ in CLUSTER}

# Two rows, the tie-low cell in the middle of the lower one
LOWER_ROW = (("flop", 0), ("xor2", 0), ("tielo", 0), ("aoi22", 0), ("oai22", 0), ("tiehi", 0))
UPPER_ROW = (("inv", 0), ("inv", 1), ("buf", 0), ("buf", 1), ("nand2", 0), ("nand2", 1), ("nor2", 0),
             ("nor2", 1), ("and3", 0), ("and3", 1), ("or3", 0), ("or3", 1))

# spare_x045_y120_nand2_1: lower-left corner of the cluster in whole um, kind, index in the cluster
NAME = re.compile(rf"spare_x(\d{{3}})_y(\d{{3}})_({'|'.join(KINDS)})_(\d+)")


def cluster_name(x, y):
    return f"spare_x{int(math.floor(x + 1e-6)):03d}_y{int(math.floor(y + 1e-6)):03d}"


def cell_widths():
    widths = {}
    for path in setting("FLOW_LEF_FILES").split():
        with open(path) as stream:
            for name, width in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY", stream.read(), re.S | re.M):
                widths[name] = float(width)
    return widths


def regions(design, sizes):
    """Boxes of the floorplan's regions of standard cells, in um."""
    cx0, cy0, cx1, cy1 = core_box(design)
    row_start, places = bank_row(design, sizes)
    width, height = sizes[BANK_MASTER]
    row_end = places[(0, 7)][0] + width
    south_top = places[(1, 0)][1] + height
    north_bottom = places[(0, 0)][1]
    channels = []
    for layer in (0, 1):
        for pair in range(4):
            west = places[(layer, 2 * pair)][0] + width
            east = places[(layer, 2 * pair + 1)][0]
            y = places[(layer, 2 * pair)][1]
            channels.append((west, y, east, y + height))
    return {
        "west": (cx0, cy0, row_start, cy1),
        "middle": (row_start, south_top, row_end, north_bottom),
        "channels": channels,
        "strip": (row_end, cy0, cx1, cy1),
    }


def grid(box, pitch_x, pitch_y):
    """Centres of a grid over a box, no coarser than the pitches."""
    x0, y0, x1, y1 = box
    columns = max(1, math.ceil((x1 - x0) / pitch_x - 1e-6))
    rows = max(1, math.ceil((y1 - y0) / pitch_y - 1e-6))
    return [(x0 + (x1 - x0) * (i + 0.5) / columns, y0 + (y1 - y0) * (j + 0.5) / rows)
            for j in range(rows) for i in range(columns)]


def targets(design, sizes):
    """Wanted centre of each cluster, with the part of the floorplan it serves."""
    found = regions(design, sizes)
    pitch = number("SPARE_PITCH")
    wanted = [("west", point) for point in grid(found["west"], pitch, pitch)]
    x0, y0, x1, y1 = found["middle"]
    wanted += [("middle", point) for point in grid((x0, y0, x1, y1), pitch, y1 - y0)]
    for x0, y0, x1, y1 in found["channels"]:
        per_channel = int(number("SPARE_CHANNEL_CLUSTERS"))
        wanted += [("channel", point) for point in grid((x0, y0, x1, y1), x1 - x0, (y1 - y0) / per_channel)]
    x0, y0, x1, y1 = found["strip"]
    wanted += [("strip", point) for point in grid((x0, y0, x1, y1), x1 - x0, number("SPARE_STRIP_PITCH"))]
    patch = [float(value) for value in setting("SPARE_PATCH").split()]
    patch_pitch = number("SPARE_PATCH_PITCH")
    wanted += [("patch", point) for point in grid(tuple(patch), patch_pitch, patch_pitch)]
    return wanted


def free_spans(design, widths, macros):
    """Free stretches of each row, keyed by the row's y in dbu: [x0, x1) in dbu, the row's orientation and site."""
    spans = {}
    for _, x, y, orient, count, _, step in design.rows:
        spans.setdefault(y, []).append([x, x + count * step, orient, step])
    taken = {}
    for component in design.components.values():
        if not component.status or component.master not in widths or component.master in macros:
            continue
        width = round(widths[component.master] * design.units)
        taken.setdefault(component.y, []).append((component.x, component.x + width))
    for y, pieces in spans.items():
        for start, end in taken.get(y, []):
            split = []
            for piece in pieces:
                x0, x1, orient, step = piece
                if end <= x0 or start >= x1:
                    split.append(piece)
                    continue
                if start > x0:
                    split.append([x0, start, orient, step])
                if end < x1:
                    split.append([end, x1, orient, step])
            pieces[:] = split
    return spans


def take(spans, y, start, end):
    pieces = spans[y]
    for index, (x0, x1, orient, step) in enumerate(pieces):
        if x0 <= start and end <= x1:
            del pieces[index]
            if start > x0:
                pieces.append([x0, start, orient, step])
            if end < x1:
                pieces.append([end, x1, orient, step])
            return
    raise ValueError(f"no free span holds {start} to {end} on row {y}")


def place(spans, row_height, width, centre_x, centre_y, search):
    """Nearest free place of a cluster to its wanted centre: the left end shared by both rows, the lower row's y
    and the two rows' orientations."""
    want = centre_x - width / 2
    best = None
    for y in spans:
        if abs(y + row_height - centre_y) > search or y + row_height not in spans:
            continue
        for low_x0, low_x1, low_orient, step in spans[y]:
            for up_x0, up_x1, up_orient, _ in spans[y + row_height]:
                first = max(low_x0, up_x0)
                last = min(low_x1, up_x1) - width
                if last < first:
                    continue
                x = min(max(want, first), last)
                x = first + round((x - first) / step) * step
                if x > last:
                    x -= step
                cost = abs(x - want) + abs(y + row_height - centre_y)
                if best is None or cost < best[0]:
                    best = (cost, x, y, low_orient, up_orient)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan with its macros and taps placed")
    parser.add_argument("--out", required=True, help="cells of every cluster, one a line")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file, nets=False)
    units = design.units
    sizes = macro_sizes()
    widths = cell_widths()
    for kind, master in MASTERS.items():
        if master not in widths:
            raise SystemExit(f"spare plan: no LEF size for {master}")
    spans = free_spans(design, widths, sizes)
    rows = sorted(spans)
    row_height = rows[1] - rows[0]
    lower_width = sum(round(widths[MASTERS[kind]] * units) for kind, _ in LOWER_ROW)
    upper_width = sum(round(widths[MASTERS[kind]] * units) for kind, _ in UPPER_ROW)
    width = max(lower_width, upper_width)
    search = round(15.0 * units)

    lines = []
    names = set()
    counts = {}
    for part, (x, y) in targets(design, sizes):
        found = place(spans, row_height, width, round(x * units), round(y * units), search)
        if found is None:
            raise SystemExit(f"spare plan: no free place for a {part} cluster within 15 um of ({x:.1f}, {y:.1f}) um")
        cost, left, bottom, lower_orient, upper_orient = found
        name = cluster_name(left / units, bottom / units)
        if name in names:
            raise SystemExit(f"spare plan: two clusters are named {name}")
        names.add(name)
        counts[part] = counts.get(part, 0) + 1
        for row_y, orient, cells in ((bottom, lower_orient, LOWER_ROW), (bottom + row_height, upper_orient, UPPER_ROW)):
            take(spans, row_y, left, left + width)
            cell_x = left
            for kind, index in cells:
                lines.append(f"{name}\t{part}\t{kind}\t{index}\t{MASTERS[kind]}\t{cell_x}\t{row_y}\t{orient}")
                cell_x += round(widths[MASTERS[kind]] * units)

    with open(arguments.out, "w") as stream:
        stream.write("cluster\tpart\tkind\tindex\tmaster\tx\ty\torient\n")
        stream.write("\n".join(lines) + "\n")
    print("spare clusters: " + ", ".join(f"{part} {count}" for part, count in counts.items())
          + f", {len(names)} in all")


if __name__ == "__main__":
    main()
