"""Copies of the views, each with one fault that its read-back must find."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
view = os.path.join(arguments.views, arguments.design)


def read(path):
    with open(path) as stream:
        return stream.read()


def write(name, text):
    with open(os.path.join(arguments.out, name), "w") as stream:
        stream.write(text)


def pin(text, name):
    start = text.index(f"  PIN {name}\n")
    return start, text.index(f"  END {name}\n", start) + len(f"  END {name}\n")


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        sys.exit(f"cannot plant {what}: '{old.strip()}' not found")
    return text.replace(old, new, 1)


lef = read(view + ".lef")

# An east pin moved to the west edge
start, end = pin(lef, "ifft_tvalid")
moved = re.sub(r"RECT\s+[\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;", r"RECT 0 \1 0.084 \2 ;", lef[start:end], count=1)
write("pin_edge.lef", lef[:start] + moved + lef[end:])

# A port without its pin
start, end = pin(lef, "srs_tvalid")
write("pin_missing.lef", lef[:start] + lef[end:])

# A signal layer left open
obstructions = lef.index("\n  OBS\n")
m3 = re.compile(r"    LAYER M3 ;\n(      RECT [^\n]*\n)+")
write("obstruction_missing.lef", lef[:obstructions] + m3.sub("", lef[obstructions:], count=1))

# A supply shape off the top layer
start, end = pin(lef, "VDD")
write("supply_layer.lef", lef[:start] + replace_once(lef[start:end], "LAYER M9 ;", "LAYER M8 ;", "the supply fault")
      + lef[end:])

# The driver of a loaded port net left without parasitics
spef = read(view + "_SS.spef")
names = dict(re.findall(r"^(\*\d+) (\S+)$", spef[: spef.index("*PORTS")], re.M))
port = next(key for key, name in names.items() if name.startswith("ifft_tdata"))
net = re.compile(r"^\*D_NET " + re.escape(port) + r" .*?^\*END\n", re.M | re.S)
if not net.search(spef):
    sys.exit(f"cannot plant the parasitics fault: no net {port}")
write("net_missing.spef", net.sub("", spef, count=1))

# A constraint on a port that the block lacks
write("unknown_port.sdc", read(view + "_func.sdc") + "set_input_delay 10 -clock clk [get_ports no_such_port]\n")
