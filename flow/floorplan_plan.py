"""Macro and pin places of the floorplan, shared by the placement scripts and the check."""

import os
import re

# Lower-left corners of macros snap to this grid, a common multiple of the M3
# and M5 pitches, so that mirrored and plain copies land on the same tracks.
MACRO_GRID_X = 0.144
MACRO_GRID_Y = 0.048

# Track offset and pitch of the pin layers, across the edge
PIN_TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

BANK_MASTER = "fakeram_256x128"
DESC_MASTER = "fakeram7_128x64"


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"floorplan setting {name} is not set (run through make)")
    return os.environ[name]


def number(name):
    return float(setting(name))


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def macro_sizes():
    sizes = {}
    for path in setting("FLOW_LEF_FILES").split():
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found and "CLASS BLOCK" in body:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def core_box(design):
    margin = number("CORE_MARGIN")
    units = design.units
    x0, y0, x1, y1 = (value / units for value in design.die)
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def find_macros(design):
    """Banks by layer and index, descriptor tables by index, found by master and name."""
    banks = {}
    tables = {}
    for component in design.components.values():
        if component.master == BANK_MASTER:
            found = re.search(r"u_xbar([01])\W+g_bank\W*(\d+)\W", component.name)
            if not found:
                raise SystemExit(f"bank {component.name} has no layer and index in its name")
            key = (int(found.group(1)), int(found.group(2)))
            if key in banks:
                raise SystemExit(f"banks {banks[key].name} and {component.name} share layer and index")
            banks[key] = component
        elif component.master == DESC_MASTER:
            found = re.search(r"u_table([01])\W", component.name)
            if not found:
                raise SystemExit(f"descriptor memory {component.name} has no table index in its name")
            tables[int(found.group(1))] = component
    if sorted(banks) != [(layer, bank) for layer in (0, 1) for bank in range(8)]:
        raise SystemExit(f"expected 16 banks u_xbar0/1 g_bank[0..7], found {sorted(banks)}")
    if sorted(tables) != [0, 1]:
        raise SystemExit(f"expected descriptor tables u_table0 and u_table1, found {sorted(tables)}")
    return banks, tables


def bank_row(design, sizes):
    """West end of the bank rows, and each bank's lower-left corner and orientation."""
    cx0, cy0, cx1, cy1 = core_box(design)
    width, height = sizes[BANK_MASTER]
    channel = number("BANK_CHANNEL")
    gap = number("PAIR_GAP")
    pair = 2 * width + channel
    row_end = cx1 - number("EAST_STRIP")
    row_start = row_end - 4 * pair - 3 * gap
    places = {}
    for layer, y in ((0, cy1 - height), (1, cy0)):
        for bank in range(8):
            pair_x = row_start + (bank // 2) * (pair + gap)
            if bank % 2 == 0:
                x, orient = pair_x, "MY"
            else:
                x, orient = pair_x + width + channel, "R0"
            places[(layer, bank)] = (snap(x, MACRO_GRID_X), snap(y, MACRO_GRID_Y), orient)
    return row_start, places


def pair_gaps(design, sizes):
    """Boxes between the backs of neighbouring pairs, kept free of cells."""
    _, places = bank_row(design, sizes)
    width, height = sizes[BANK_MASTER]
    boxes = []
    for layer in (0, 1):
        for pair in range(3):
            east_of_pair = places[(layer, 2 * pair + 1)][0] + width
            west_of_next = places[(layer, 2 * pair + 2)][0]
            y = places[(layer, 0)][1]
            boxes.append((east_of_pair, y, west_of_next, y + height))
    return boxes


def port_groups(design):
    """Signal ports by interface: prefix, then bits in order."""
    def key(name):
        found = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
        return found.group(1), int(found.group(2) or 0)
    groups = {}
    for pin in design.pins.values():
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        base, bit = key(pin.name)
        groups.setdefault(base, []).append((bit, pin.name))
    return {base: [name for _, name in sorted(bits)] for base, bits in groups.items()}


def stream(groups, prefix, order=("tvalid", "tready", "tlast", "tuser", "tdata")):
    names = []
    for signal in order:
        names += groups.pop(f"{prefix}_{signal}", [])
    return names


def spread(names, start, end, layers, edge):
    """Even spacing from start to end, alternating layers, each pin on its layer's track."""
    places = []
    count = len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = PIN_TRACKS[layer]
        position = start + (end - start) * (index + 0.5) / count
        position = offset + round((position - offset) / pitch) * pitch
        places.append((name, edge, layer, position))
    return places


def pin_plan(design, sizes):
    """Every signal port's edge, layer and position along its edge, in microns."""
    cx0, cy0, cx1, cy1 = core_box(design)
    groups = port_groups(design)
    side = setting("PIN_LAYERS_VERTICAL_EDGES").split()
    top = setting("PIN_LAYERS_HORIZONTAL_EDGES").split()
    row_start, _ = bank_row(design, sizes)
    height = cy1 - cy0
    places = []

    # west edge, north to south: pusch0, ref, pusch1
    third = height / 3
    for index, prefix in enumerate(("pusch0", "ref", "pusch1")):
        names = stream(groups, prefix)
        upper = cy1 - index * third
        places += spread(names, upper - 1.0, upper - third + 1.0, side, "W")

    # east edge, north to south: layer 0 data, stream control, layer 1 data
    data = groups.pop("ifft_tdata")
    control = stream(groups, "ifft")
    half = len(data) // 2
    names = data[:half] + control + data[half:]
    places += spread(names, cy1 - 1.0, cy0 + 1.0, side, "E")

    # north edge of the west region, west to east: ring, descriptors, PUCCH, SRS
    names = groups.pop("ring_clk")
    names += groups.pop("ring_in_valid") + groups.pop("ring_in_data")
    names += groups.pop("ring_out_valid") + groups.pop("ring_out_data")
    ring_count = len(names)
    desc = stream(groups, "desc")
    names += desc + stream(groups, "pucch") + stream(groups, "srs")
    north = spread(names, cx0 + 2.0, row_start - 2.0, top, "N")
    places += north
    desc_span = (north[ring_count][3], north[ring_count + len(desc) - 1][3])

    # south edge: clock at the corner, then resets, test controls and scan pairs
    places += spread(groups.pop("clk"), cx0 + 0.5, cx0 + 1.5, top[-1:], "S")
    names = []
    for base in ("rst_n", "ring_rst_n", "test_mode", "scan_en"):
        names += groups.pop(base)
    scan_in = groups.pop("scan_in")
    scan_out = groups.pop("scan_out")
    for chain in range(len(scan_in)):
        names += [scan_in[chain], scan_out[chain]]
    places += spread(names, cx0 + 6.0, (cx0 + cx1) / 2, top, "S")

    if groups:
        raise SystemExit(f"ports without a place in the floorplan: {sorted(groups)}")
    return places, desc_span


def table_places(design, sizes):
    """Descriptor tables as a pair flush with the north edge, centred under the desc_ pins."""
    cx0, cy0, cx1, cy1 = core_box(design)
    width, height = sizes[DESC_MASTER]
    pair = 2 * width + number("DESC_CHANNEL")
    row_start, _ = bank_row(design, sizes)
    _, (first, last) = pin_plan(design, sizes)
    x = (first + last) / 2 - pair / 2
    x = min(max(x, cx0 + 2.0), row_start - pair - 4.0)
    y = cy1 - height
    return {
        0: (snap(x, MACRO_GRID_X), snap(y, MACRO_GRID_Y), "MY"),
        1: (snap(x + width + number("DESC_CHANNEL"), MACRO_GRID_X), snap(y, MACRO_GRID_Y), "R0"),
    }
