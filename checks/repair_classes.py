#!/usr/bin/env python3
"""Standard cells of a placed or routed DEF by the step that added them, with the nets that the repair cells serve."""

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

# Name patterns, first match wins. Synthesis names its cells after the module instance (u_name.*) or by number.
CLASSES = [
    ("physical", "taps, end caps and fill", r"PHY_EDGE_ROW_\w+|TAP_TAPCELL_ROW_\w+|FILLER_\w+"),
    ("spare", "spare cells", r"spare_x\d+_y\d+_\w+"),
    ("load_slew", "slew and capacitance buffers", r"load_slew\d+"),
    ("wire", "wire-length buffers", r"wire\d+"),
    ("rebuffer", "setup rebuffering buffers and inverters", r"rebuffer\d+"),
    ("remap", "logic rebuilt by setup repair", r"remap\d+"),
    ("hold", "hold buffers", r"hold\d+"),
    ("clock", "clock tree", r"clkbuf_\S+|clock_(trunk|tap|strip)\w*"),
    ("scan_enable", "scan enable tree", r"scan_enable_\w+"),
    ("scan_chain", "scan chain end buffers", r"scan_chain_end_buffer_\d+"),
    ("port", "port buffers", r"input\d+|output\d+|test_mode_port\d*"),
    ("synthesized", "synthesized", r"u_\w+\..+|_\d+_"),
]
SYNTHESIZED_KINDS = [("flops", r"(DFF|SDF)\S+"), ("clock_gates", r"ICG\S+"), ("logic", r".*")]
REPAIR = ("load_slew", "wire", "rebuffer", "remap", "hold", "clock", "scan_enable", "scan_chain", "port")
# Buffers and inverters that the upstream walk passes through to the net's own driver
THROUGH = ("load_slew", "wire", "rebuffer", "hold", "clock", "scan_enable", "scan_chain", "port")
MACRO_MASTERS = r"fakeram\S+"
PHYSICAL_MASTERS = r"(TAPCELL|FILLER|DECAP)\S*"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="the flow's LEF files, for cell areas and pin directions")
parser.add_argument("--asking-slew", help="driver table of the stage ahead of the electrical repair")
parser.add_argument("--asking-slack", help="driver table of the stage ahead of the setup repair")
parser.add_argument("--placed-def", help="an earlier DEF of the same build: a cell found there dates from it")
parser.add_argument("--out", required=True, help="path prefix of the TSV and the table")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL repair classes: {message}")
    raise SystemExit(1)


def unescape(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not path or not os.path.exists(path):
        fail(f"no {what} {path}")
    with open(path) as stream:
        return stream.read()


# Cell sizes and pin directions
sizes = {}
directions = {}
for path in arguments.lef:
    text = read_text(path, "LEF file")
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[name] = float(size.group(1)) * float(size.group(2))
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
            found = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            directions[(name, pin.group(1))] = found.group(1) if found else "INPUT"
if not sizes:
    fail("the LEF files give no cell sizes")


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        fail(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path}: the {name} section has no end")
    return int(start.group(1)), text[start.end():end]


def statements(body):
    for match in re.finditer(r"^\s*-\s(.*?);\s*$", body, re.S | re.M):
        yield match.group(1).split()


def read_components(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} gives no distance units")
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for words in statements(body):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]))
        if place is None:
            fail(f"{path}: component {words[0]} has no placement")
        components[unescape(words[0])] = (words[1], place)
    if len(components) != count:
        fail(f"{path}: {len(components)} components read, the header says {count}")
    return text, int(units.group(1)), components


text, units, components = read_components(arguments.def_file)

# Ports with their direction and place
port_count, body = section(text, "PINS", arguments.def_file)
ports = {}
for words in statements(body):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    if direction is None:
        fail(f"port {words[0]} has no direction")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]))
    ports[unescape(words[0])] = (direction, place)

# Nets: connections and routed length
ROUTE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
               "XTALK", "FREQUENCY", "FIXEDBUMP", "NOSHIELD"}
net_count, body = section(text, "NETS", arguments.def_file)
net_pins = {}
net_length = {}
pin_net = {}
routed = False


def route_length(words, name):
    """Manhattan length in DEF units of the wires after a ROUTED word; patches and vias add none."""
    length = 0
    index = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ROUTE_WORDS:
            index += 2
            last = None
            continue
        if word in ("TAPER",):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"net {name}: unparsed patch {' '.join(words[index:index + 7])}")
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                fail(f"net {name}: unparsed point {' '.join(words[index:close + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
            continue
        if re.fullmatch(r"[A-Za-z]\w*", word):
            index += 1
            continue
        fail(f"net {name}: unparsed routing word {word}")
    return length


for words in statements(body):
    name = unescape(words[0])
    pins = []
    index = 1
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            fail(f"net {name}: unparsed connection {' '.join(words[index:index + 4])}")
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    length = 0
    while index < len(words):
        if words[index] != "+":
            fail(f"net {name}: unparsed word {words[index]}")
        option = words[index + 1]
        following = index + 2
        while following < len(words) and words[following] != "+":
            following += 1
        if option in ROUTE_WORDS:
            length += route_length(words[index + 1:following], name)
            routed = True
        elif option not in NET_OPTIONS:
            fail(f"net {name}: unknown option + {option}")
        index = following
    net_pins[name] = pins
    net_length[name] = length
    for pin in pins:
        pin_net[pin] = name
if len(net_pins) != net_count:
    fail(f"{len(net_pins)} nets read, the header says {net_count}")
del text, body


def classify(name, master):
    if re.fullmatch(MACRO_MASTERS, master):
        return "macro"
    for key, _, pattern in CLASSES:
        if re.fullmatch(pattern, name):
            if key == "synthesized":
                kind = next(kind for kind, masters in SYNTHESIZED_KINDS if re.fullmatch(masters, master))
                return f"synthesized_{kind}"
            if key != "physical" and re.fullmatch(PHYSICAL_MASTERS, master):
                fail(f"{name} is a {master}, a physical cell under a name of class {key}")
            return key
    return None


cell_class = {}
unknown = []
for name, (master, _) in components.items():
    found = classify(name, master)
    if found is None:
        unknown.append(name)
    cell_class[name] = found
if unknown:
    fail(f"{len(unknown)} cells have a name of no known class, first {unknown[0]} ({components[unknown[0]][0]})")
missing = sorted({master for master, _ in components.values() if master not in sizes})
if missing:
    fail(f"{len(missing)} masters have no LEF size, first {missing[0]}")


def is_output(instance, pin):
    if instance == "PIN":
        return ports[pin][0] == "INPUT"
    key = (components[instance][0], pin)
    if key not in directions:
        fail(f"{instance} ({components[instance][0]}) has no pin {pin} in the LEF files")
    return directions[key] == "OUTPUT"


input_pins = defaultdict(list)
for instance_pin in pin_net:
    if instance_pin[0] != "PIN" and not is_output(*instance_pin):
        input_pins[instance_pin[0]].append(instance_pin[1])


def driver_of(net):
    drivers = [pin for pin in net_pins[net] if is_output(*pin)]
    return drivers[0] if len(drivers) == 1 else None


def through(instance):
    """The single input and output net of a buffer or inverter that the walk passes."""
    if instance == "PIN" or cell_class.get(instance) not in THROUGH:
        return None
    master = components[instance][0]
    if not re.match(r"(BUF|INV|HB|CKINV)", master):
        return None
    return pin_net.get((instance, "A")), pin_net.get((instance, "Y"))


def root_driver(instance):
    seen = set()
    while True:
        nets = through(instance)
        if nets is None or nets[0] is None or instance in seen:
            break
        seen.add(instance)
        driver = driver_of(nets[0])
        if driver is None:
            return None
        if through(driver[0]) is None:
            return driver
        instance = driver[0]
    return None


def place_of(instance, pin):
    if instance == "PIN":
        return ports[pin][1]
    return components[instance][1]


tree_cache = {}


def tree_of(driver):
    """Nets below a driver through the walked buffers, its end loads, their bounding box and routed length."""
    if driver in tree_cache:
        return tree_cache[driver]
    net = pin_net.get(driver)
    loads = []
    nets = []
    pending = [net] if net else []
    while pending:
        current = pending.pop()
        nets.append(current)
        for instance, pin in net_pins[current]:
            if (instance, pin) == driver or is_output(instance, pin):
                continue
            inner = through(instance)
            if inner is not None and inner[1] is not None and pin == "A":
                pending.append(inner[1])
            else:
                loads.append((instance, pin))
    places = [place for place in [place_of(*driver)] + [place_of(*load) for load in loads] if place]
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / units if places else 0.0
    result = (len(loads), span, sum(net_length[current] for current in nets) / units, len(nets))
    tree_cache[driver] = result
    return result


def read_table(path, column):
    if not path:
        return None
    rows = read_text(path, "driver table").splitlines()
    header = rows[0].split("\t")
    if "driver" not in header or column not in header:
        fail(f"{path} has no driver and {column} columns")
    key, value = header.index("driver"), header.index(column)
    table = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed row {row[:80]}")
        table[unescape(fields[key])] = float(fields[value]) if fields[value] else None
    return table


asking_slew = read_table(arguments.asking_slew, "slew_ps")
asking_slack = read_table(arguments.asking_slack, "slack_ps")
placed = set(read_components(arguments.placed_def)[2]) if arguments.placed_def else None


def unit_of(driver):
    """Top-level instance of the driving cell. Synthesis leaves the inverters behind the flops' QN pins and some
    glue at the top level under bare numbers, so those take the unit of the cells that drive them."""
    pending = [driver]
    seen = set()
    while pending:
        instance, pin = pending.pop(0)
        if instance == "PIN":
            if (instance, pin) == driver:
                return "(port)"
            continue
        if "." in instance:
            return instance.split(".")[0]
        if instance in seen or len(seen) > 8 or not cell_class[instance].startswith(("synthesized", "remap")):
            continue
        seen.add(instance)
        for input_pin in input_pins.get(instance, ()):
            upstream = driver_of(pin_net[(instance, input_pin)])
            if upstream:
                pending.append(upstream)
    found = cell_class[driver[0]]
    return "(top)" if found.startswith("synthesized") else f"({found})"


# One row a cell
rows = []
for name, (master, _) in sorted(components.items()):
    found = cell_class[name]
    row = {"cell": name, "master": master, "class": found, "area_um2": sizes[master]}
    if found in REPAIR:
        driver = root_driver(name) if through(name) else None
        if driver is None:
            driver = next(((name, pin) for pin in ("Y", "GCLK", "L", "H") if (name, pin) in pin_net), None)
        if driver:
            fanout, span, length, count = tree_of(driver)
            label = "/".join(driver) if driver[0] != "PIN" else driver[1]
            row.update(driver=label, driver_master="port" if driver[0] == "PIN" else components[driver[0]][0],
                       unit=unit_of(driver), fanout=fanout, span_um=round(span, 1),
                       routed_um=round(length, 1) if routed else "", nets=count)
            if asking_slew is not None:
                row["asking_slew_ps"] = asking_slew.get(label)
            if asking_slack is not None:
                row["asking_slack_ps"] = asking_slack.get(label)
        if placed is not None:
            row["stage"] = "placement" if name in placed else "later"
    rows.append(row)

columns = ["cell", "master", "class", "area_um2", "stage", "driver", "driver_master", "unit", "fanout", "nets",
           "span_um", "routed_um", "asking_slew_ps", "asking_slack_ps"]
with open(arguments.out + ".tsv", "w") as stream:
    stream.write(f"# Generated by checks/repair_classes.py from {arguments.def_file}\n")
    stream.write("\t".join(columns) + "\n")
    for row in rows:
        stream.write("\t".join("" if row.get(column) is None else str(row.get(column, "")) for column in columns) + "\n")


# Summary table
def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))] if values else None


def figure(value, digits=0):
    return "-" if value is None else f"{value:,.{digits}f}"


titles = {key: title for key, title, _ in CLASSES}
titles.update(synthesized_flops="synthesized flops", synthesized_clock_gates="synthesized clock gates",
              synthesized_logic="synthesized logic", macro="SRAM macros")
order = ["synthesized_logic", "synthesized_flops", "synthesized_clock_gates"] + list(REPAIR) + ["spare"]
by_class = defaultdict(list)
for row in rows:
    by_class[row["class"]].append(row)
standard = [row for row in rows if row["class"] not in ("physical", "macro")]
total_area = sum(row["area_um2"] for row in standard)

lines = [f"layout {arguments.def_file} ({'routed' if routed else 'placed, not routed'})",
         f"standard cells {len(standard):,}, area {total_area:,.1f} um2 (taps, end caps, fill and macros left out)", "",
         f"{'class':42} {'cells':>7} {'area um2':>9} {'share':>6}"]
for key in order:
    members = by_class.get(key, [])
    area = sum(row["area_um2"] for row in members)
    lines.append(f"{titles[key]:42} {len(members):7,} {area:9,.1f} {100 * area / total_area:5.1f}%")
lines.append(f"{'standard cells in all':42} {len(standard):7,} {total_area:9,.1f}")

lines += ["", "Repair cells by the net they serve: its own driver (upstream of every repair buffer), end loads, span of "
          "driver and loads, routed wire of the net and its buffers" + (", and the asking slew and slack of the stage "
          "ahead" if asking_slew is not None or asking_slack is not None else "")]
for key in REPAIR:
    members = by_class.get(key, [])
    if not members:
        continue
    traced = [row for row in members if "driver" in row]
    lines += ["", f"{titles[key]}: {len(members):,} cells, {len(traced):,} traced to a driver, "
              f"{len({row['driver'] for row in traced}):,} driver nets"]
    if placed is not None:
        stages = Counter(row["stage"] for row in members)
        lines.append(f"  added at placement {stages['placement']:,}, later {stages['later']:,}")
    units_found = Counter(row["unit"] for row in traced).most_common(6)
    lines.append("  units: " + ", ".join(f"{unit} {count:,}" for unit, count in units_found))
    masters = Counter(row["driver_master"] for row in traced).most_common(5)
    lines.append("  driver cells: " + ", ".join(f"{master} {count:,}" for master, count in masters))
    for field, label, digits in (("fanout", "end loads", 0), ("span_um", "span um", 1), ("routed_um", "routed um", 1)):
        values = [row[field] for row in traced if row.get(field) not in (None, "")]
        if values:
            lines.append(f"  {label:10} median {figure(statistics.median(values), digits)}, "
                         f"90% {figure(percentile(values, 0.9), digits)}, most {figure(max(values), digits)}")
    groups = [("", traced)]
    if placed is not None and len({row["stage"] for row in traced}) > 1:
        groups = [(f" ({stage})", [row for row in traced if row["stage"] == stage]) for stage in ("placement", "later")]
    for suffix, group in groups:
        if asking_slew is not None:
            values = [row["asking_slew_ps"] for row in group if row.get("asking_slew_ps") is not None]
            lines.append(f"  asking slew{suffix}: {len(values):,} of {len(group):,} found, median "
                         f"{figure(statistics.median(values) if values else None, 1)} ps, 90% "
                         f"{figure(percentile(values, 0.9), 1)} ps, over 100 ps {sum(value > 100 for value in values):,}, "
                         f"over 80 ps {sum(value > 80 for value in values):,}")
        if asking_slack is not None:
            values = [row["asking_slack_ps"] for row in group if row.get("asking_slack_ps") is not None]
            lines.append(f"  asking slack{suffix}: {len(values):,} of {len(group):,} found, median "
                         f"{figure(statistics.median(values) if values else None, 1)} ps, 10% "
                         f"{figure(percentile(values, 0.1), 1)} ps, under 0 {sum(value < 0 for value in values):,}")
with open(arguments.out + ".txt", "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS repair classes: {len(standard):,} standard cells in {len([k for k in order if by_class.get(k)])} classes, "
      f"{sum(len(by_class.get(key, [])) for key in REPAIR):,} repair cells")
