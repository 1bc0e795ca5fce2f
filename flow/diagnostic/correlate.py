#!/usr/bin/env python3
"""Placement estimate against routed sign-off timing on the nets and paths that the diagnostic build left as placed."""

import argparse
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--placed-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--placed-timing", required=True, help="prefix of the placement's driver and endpoint tables")
parser.add_argument("--final-timing", required=True, help="prefix of the routed layout's tables at sign-off's corner")
parser.add_argument("--violators", type=int, default=393, help="worst placement endpoints that setup repair took on")
parser.add_argument("--classes", help="repair classes of the placed DEF, for the nets that its slew repair buffered")
parser.add_argument("--unbuffered-timing", help="prefix of the tables of a build without the electrical repair")
parser.add_argument("--unbuffered-def", help="that build's routed DEF, for the port buffers that the tree stage adds")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL correlation: {message}")
    raise SystemExit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def read_nets(path):
    """Each net's connections as a set, and each component's master."""
    text = read_text(path)
    masters = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)([^+;]*)", text[start:end], re.M):
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", match.group(2).replace("\\", "")))
        nets[match.group(1).replace("\\", "")] = pins
    if not nets:
        fail(f"{path} has no nets")
    return nets, masters


def read_table(path, key):
    rows = read_text(path).splitlines()
    if len(rows) < 2:
        fail(f"{path} has no rows")
    header = rows[0].split("\t")
    table = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed row {row[:80]}")
        table[fields[header.index(key)].replace("\\", "")] = dict(zip(header, fields))
    return table


def number(value):
    return float(value) if value not in ("", None) else None


def percentiles(values, points=(0.05, 0.25, 0.5, 0.75, 0.95)):
    values = sorted(values)
    return [values[min(len(values) - 1, int(point * len(values)))] for point in points]


def fit(pairs, label, unit="ps"):
    xs = [x for x, _ in pairs]
    ys = [y for _, y in pairs]
    slope, offset = statistics.linear_regression(xs, ys)
    residuals = [y - (slope * x + offset) for x, y in pairs]
    differences = [y - x for x, y in pairs]
    ratios = [y / x for x, y in pairs if x > 0]
    lines = [f"{label}: {len(pairs):,} pairs",
             f"  fit sign-off = {slope:.3f} x placement {offset:+.1f} {unit}, residual spread (1 sigma) "
             f"{statistics.pstdev(residuals):.1f} {unit}, correlation {statistics.correlation(xs, ys):.3f}",
             "  sign-off less placement, 5/25/50/75/95%: " + " / ".join(f"{value:+.1f}" for value in percentiles(differences))
             + f" {unit}"]
    if ratios:
        lines.append("  sign-off over placement, 5/25/50/75/95%: " + " / ".join(f"{value:.2f}" for value in percentiles(ratios)))
    return lines


placed_nets, placed_masters = read_nets(arguments.placed_def)
final_nets, final_masters = read_nets(arguments.final_def)
lines = [f"placement {arguments.placed_def}, routed {arguments.final_def}"]

# Nets: same connections and the same driver cell in both layouts
placed_drivers = read_table(arguments.placed_timing + "_drivers.tsv", "net")
final_drivers = read_table(arguments.final_timing + "_drivers.tsv", "net")
pairs = []
kept = 0
for net, pins in placed_nets.items():
    if final_nets.get(net) != pins:
        continue
    driver = placed_drivers.get(net, {}).get("driver", "")
    instance = driver.rsplit("/", 1)[0] if "/" in driver else None
    if instance and placed_masters.get(instance) != final_masters.get(instance):
        continue
    kept += 1
    before = number(placed_drivers.get(net, {}).get("slew_ps"))
    after = number(final_drivers.get(net, {}).get("slew_ps"))
    if before is not None and after is not None and before > 0:
        pairs.append((before, after))
lines += ["", f"nets: {len(placed_nets):,} placed, {kept:,} unchanged to the routed layout (connections and driver cell)"]
lines += fit(pairs, "worst slew of a net, placement estimate against routed at sign-off's corner")
for low, high in ((0, 40), (40, 60), (60, 80), (80, 100)):
    band = [after for before, after in pairs if low <= before < high]
    if band:
        lines.append(f"  placement {low}-{high} ps: {len(band):,} nets, routed median {statistics.median(band):.1f} ps, "
                     f"over 80 ps {sum(value > 80 for value in band):,}, over 100 ps {sum(value > 100 for value in band):,}")

# Endpoints: the same data path, pin for pin, in both
placed_ends = read_table(arguments.placed_timing + "_endpoints.tsv", "endpoint")
final_ends = read_table(arguments.final_timing + "_endpoints.tsv", "endpoint")


def data_path(row):
    pins = row["path"].replace("\\", "").split()
    start = row["startpoint"].replace("\\", "")
    return tuple(pins[pins.index(start):] if start in pins else pins)


same = []
for endpoint, row in placed_ends.items():
    other = final_ends.get(endpoint)
    if other and data_path(row) == data_path(other):
        same.append((float(row["slack_ps"]), float(other["slack_ps"])))
lines += ["", f"endpoints: {len(placed_ends):,} timed at placement, {len(final_ends):,} routed, "
          f"{len(same):,} with the same data path pin for pin"]
lines += fit(same, "setup slack, placement estimate with ideal clocks against routed with the built tree")
window = [(before, after) for before, after in same if before < 200]
if len(window) > 2:
    lines += fit(window, "the same, endpoints under 200 ps at placement")

# The setup repair's violators
worst = sorted(placed_ends.values(), key=lambda row: float(row["slack_ps"]))[:arguments.violators]
split = {"fail": [], "pass": []}
unchanged = {"fail": 0, "pass": 0}
for row in worst:
    other = final_ends.get(row["endpoint"].replace("\\", ""))
    if other is None:
        fail(f"violator {row['endpoint']} is not timed in the routed layout")
    verdict = "fail" if float(other["slack_ps"]) < 0 else "pass"
    split[verdict].append((float(row["slack_ps"]), float(other["slack_ps"])))
    unchanged[verdict] += data_path(row) == data_path(other)
lines += ["", f"the {arguments.violators} worst placement endpoints (slack up to {float(worst[-1]['slack_ps']):+.1f} ps):"]
for verdict in ("fail", "pass"):
    members = split[verdict]
    if members:
        lines.append(f"  {verdict} routed: {len(members)}, {unchanged[verdict]} on the same path; placement slack median "
                     f"{statistics.median([a for a, _ in members]):+.1f} ps, worst {min(a for a, _ in members):+.1f}; "
                     f"routed median {statistics.median([b for _, b in members]):+.1f} ps, "
                     f"worst {min(b for _, b in members):+.1f}")
    else:
        lines.append(f"  {verdict} routed: 0")
units = {}
for row in worst:
    verdict = "fail" if float(final_ends[row["endpoint"].replace("\\", "")]["slack_ps"]) < 0 else "pass"
    unit = row["endpoint"].split(".")[0] if "." in row["endpoint"] else row["endpoint"]
    units.setdefault(unit, {"fail": 0, "pass": 0})[verdict] += 1
lines.append("  by unit (fail/pass): " + ", ".join(f"{unit} {count['fail']}/{count['pass']}" for unit, count in
                                                 sorted(units.items(), key=lambda item: -sum(item[1].values()))))
failing = [row for row in final_ends.values() if float(row["slack_ps"]) < 0]
lines.append(f"  routed endpoints failing in all: {len(failing):,}, worst "
             f"{min((float(row['slack_ps']) for row in failing), default=0):+.1f} ps, total "
             f"{sum(float(row['slack_ps']) for row in failing):+.1f} ps")
if failing and "repair_buffer_ps" in failing[0]:
    buffers = [int(row["repair_buffers"]) for row in failing]
    delays = [float(row["repair_buffer_ps"]) for row in failing]
    misses = [-float(row["slack_ps"]) for row in failing]
    lines.append(f"  electrical repair buffers on those paths: median {statistics.median(buffers):.0f} a path "
                 f"(most {max(buffers)}), their delay median {statistics.median(delays):.1f} ps; the miss is under "
                 f"half their delay at {sum(miss < delay / 2 for miss, delay in zip(misses, delays))} endpoints "
                 f"and under a quarter at {sum(miss < delay / 4 for miss, delay in zip(misses, delays))}")

# Nets that placement buffered for slew, left unbuffered
if arguments.classes and arguments.unbuffered_timing:
    rows = read_text(arguments.classes).splitlines()
    header = rows[1].split("\t")
    drivers = {dict(zip(header, row.split("\t")))["driver"] for row in rows[2:]
               if dict(zip(header, row.split("\t")))["class"] == "load_slew"}
    drivers.discard("")
    unbuffered = {row["driver"].replace("\\", ""): number(row["slew_ps"])
                  for row in read_table(arguments.unbuffered_timing + "_drivers.tsv", "net").values()}
    # An input port's loads hang on the buffer that the tree stage puts at every port, so its net is the buffer's
    port_buffers = {}
    if arguments.unbuffered_def:
        for net, pins in read_nets(arguments.unbuffered_def)[0].items():
            ports = [pin.split()[1] for pin in pins if pin.startswith("PIN ")]
            others = [pin.split()[0] for pin in pins if not pin.startswith("PIN ")]
            if len(ports) == 1 and len(others) == 1 and re.fullmatch(r"input\d+", others[0]):
                port_buffers[ports[0]] = f"{others[0]}/Y"
    drivers = {port_buffers.get(driver, driver) for driver in drivers}
    found = [unbuffered[driver] for driver in drivers if unbuffered.get(driver) is not None]
    lines += ["", f"nets buffered for slew at placement: {len(drivers):,} drivers, {len(found):,} timed unbuffered and routed",
              f"  over 100 ps {sum(value > 100 for value in found):,}, over 80 ps {sum(value > 80 for value in found):,}, "
              f"at most 80 ps {sum(value <= 80 for value in found):,}; median {statistics.median(found):.1f} ps, "
              "5/25/50/75/95%: " + " / ".join(f"{value:.1f}" for value in percentiles(found))]

with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
