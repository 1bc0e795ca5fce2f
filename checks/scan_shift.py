#!/usr/bin/env python3
"""Scan shift simulation through every chain of the netlist; fails on a netlist with a broken link."""

import argparse
import gzip
import os
import re
import shutil
import subprocess

from layout_views import LIB_DIR, LIB_FAMILIES

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
MODELS = os.path.join(ROOT, "tests", "scan")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv")]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "asap7_icg.sv")
PATTERN_BITS = 200

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the flow's scan chain report")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--clk-chains", type=int, default=8)
parser.add_argument("--ring-clk-chains", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan shift: {message}")
    raise SystemExit(1)


# Chains as the flow reported them
chains = []
try:
    with open(arguments.chains) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].isdigit():
                chains.append((int(words[0]), words[1], int(words[2])))
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read the chain report {arguments.chains}: {error}")
if [index for index, _, _ in chains] != list(range(len(chains))):
    fail(f"the chain report numbers its chains {[index for index, _, _ in chains]}")
by_clock = {clock: sum(1 for _, c, _ in chains if c == clock) for clock in ("clk", "ring_clk")}
if by_clock != {"clk": arguments.clk_chains, "ring_clk": arguments.ring_clk_chains} or len(chains) != sum(by_clock.values()):
    fail(f"the report has chains {[(i, c) for i, c, _ in chains]}, not {arguments.clk_chains} on clk and "
         f"{arguments.ring_clk_chains} on ring_clk")

# Masters of the netlist
try:
    with open(arguments.netlist) as stream:
        netlist = stream.read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
# Taps, fill and decap have no pins and only slow the simulator down
netlist, physical = re.subn(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", "", netlist, flags=re.M)
masters = {}
spare_flops = 0
for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", netlist, re.M):
    masters[master] = masters.get(master, 0) + 1
    # spare flops are tied off and on no chain
    if master.startswith("SDFH") and name.startswith("spare_"):
        spare_flops += 1
masters.pop("module", None)
width = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", netlist, re.M)
if not width or int(width.group(1)) + 1 != len(chains):
    fail(f"the netlist's scan_out is not {len(chains)} bits wide")
scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH")) - spare_flops
if scan_flops != sum(length for _, _, length in chains):
    fail(f"the netlist has {scan_flops} scan flops and the chains hold {sum(length for _, _, length in chains)}")

# Cell models: the kit's Liberty functions for the gates, our own flops, the project's clock gate and memories
os.makedirs(arguments.out, exist_ok=True)
library_dir = os.path.join(arguments.out, "liberty")
os.makedirs(library_dir, exist_ok=True)
libraries = []
for vt in ("LVT", "RVT", "SLVT"):
    for family, release in LIB_FAMILIES:
        source = os.path.join(LIB_DIR, f"asap7sc7p5t_{family}_{vt}_TT_nldm_{release}")
        target = os.path.join(library_dir, os.path.basename(source).replace(".gz", ""))
        if not os.path.exists(source):
            fail(f"no Liberty file {source}")
        if not os.path.exists(target):
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as reader, open(target, "wb") as writer:
                shutil.copyfileobj(reader, writer)
        libraries.append(target)
gates_file = os.path.join(arguments.out, "liberty_gates.v")
command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch "
           + " ".join(libraries) + "; write_verilog -noattr " + gates_file]
if subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT).returncode != 0:
    fail("yosys could not read the Liberty files")
with open(gates_file) as stream:
    gates = {name: body for body, name in re.findall(r"^(module (\w+)\(.*?^endmodule)", stream.read(), re.S | re.M)}

models = []
unmodelled = []
for master in sorted(masters):
    flop = re.fullmatch(r"(SDFH|DFFASRHQN)x\d+_ASAP7_75t_(L|SL|R)", master)
    if flop:
        if flop.group(1) == "SDFH":
            models.append(f"module {master} (input CLK, input D, input SE, input SI, output QN);\n"
                          f"  asap7_scan_flop flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));\nendmodule")
        else:
            models.append(f"module {master} (input CLK, input D, input RESETN, input SETN, output QN);\n"
                          f"  asap7_reset_flop flop (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));\n"
                          f"endmodule")
    elif master in ("ICGx1_ASAP7_75t_L", "fakeram_256x128", "fakeram7_128x64"):
        continue
    elif re.fullmatch(r"ICGx\w+_ASAP7_75t_L", master):
        # the flow's larger sizes of the clock gate share its model
        models.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule")
    elif master in gates and not re.search(r"\b(always|reg)\b", gates[master]):
        models.append(gates[master])
    else:
        unmodelled.append(master)
if unmodelled:
    fail(f"no simulation model for {', '.join(unmodelled[:5])}")
cells_file = os.path.join(arguments.out, "cells.v")
with open(cells_file, "w") as stream:
    stream.write("// Generated by checks/scan_shift.py for " + arguments.netlist + "\n`timescale 1ps / 1ps\n")
    stream.write("\n\n".join(models) + "\n")

logic_netlist = os.path.join(arguments.out, "netlist.v")
with open(logic_netlist, "w") as stream:
    stream.write(netlist)

# Chain lengths for the bench
with open(os.path.join(arguments.out, "chains.svh"), "w") as stream:
    stream.write(f"// Generated by checks/scan_shift.py from {arguments.chains}\n")
    stream.write(f"localparam int CHAINS = {len(chains)};\n")
    stream.write(f"localparam int MAX_LENGTH = {max(length for _, _, length in chains)};\n")
    stream.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for index, _, length in chains:
        stream.write(f"    {index}: return {length};\n")
    stream.write("    default: return 0;\n  endcase\nendfunction\n")

# Compile and run
sources = [os.path.join(MODELS, "scan_shift_tb.sv"), os.path.join(MODELS, "asap7_scan_flop.v"),
           os.path.join(MODELS, "asap7_reset_flop.v"), CLOCK_GATE_MODEL] + MEMORY_MODELS + [cells_file, logic_netlist]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    fail(f"missing source {missing[0]}")
log = os.path.join(arguments.out, "simulation.log")
binary = os.path.join(arguments.out, "scan_shift.vvp")
steps = [["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", arguments.out, "-o", binary] + sources,
         ["vvp", "-n", binary, f"+seed={arguments.seed}"]]
with open(log, "w") as stream:
    for step in steps:
        stream.write("$ " + " ".join(step[:8]) + " ...\n")
        stream.flush()
        try:
            status = subprocess.run(step, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{step[0]} timed out after {arguments.timeout} s, see {log}")
        except OSError as error:
            fail(f"cannot start {step[0]}: {error}")
        if status != 0:
            fail(f"{step[0]} exited {status}, see {log}")

# Every chain must report, with every bit checked and none wrong
with open(log) as stream:
    text = stream.read()
results = {int(index): (int(length), int(inverting), int(checked), int(mismatches), int(first))
           for index, length, inverting, checked, mismatches, first in
           re.findall(r"^chain (\d+) length (\d+) inverting (\d+) checked (\d+) mismatches (\d+) first (-?\d+)$",
                      text, re.M)}
print(f"netlist {arguments.netlist} ({physical} taps, fill and decap cells left out), chains from {arguments.chains}, "
      f"Icarus Verilog, seed {arguments.seed}")
print("scan_en and test_mode high, a random pattern of {PATTERN_BITS} bits through each chain".format(
    PATTERN_BITS=PATTERN_BITS))
print(f"{'chain':>5} {'clock':9} {'length':>6} {'inverting':>9} {'checked':>7} {'wrong':>6}")
bad = []
for index, clock, length in chains:
    if index not in results:
        bad.append(index)
        print(f"{index:5d} {clock:9} {length:6d} {'':>9} no result")
        continue
    _, inverting, checked, mismatches, first = results[index]
    print(f"{index:5d} {clock:9} {length:6d} {inverting:9d} {checked:7d} {mismatches:6d}"
          + (f"  first wrong bit {first}" if mismatches else ""))
    if checked != PATTERN_BITS or mismatches:
        bad.append(index)
summary = (f"scan shift {len(chains) - len(bad)} of {len(chains)} chains "
           f"({'/'.join(str(length) for _, _, length in chains)} flops) shifted {PATTERN_BITS} bits unchanged")
if bad:
    print(f"FAIL {summary}; chains {bad} wrong")
    raise SystemExit(1)
print(f"PASS {summary}")
