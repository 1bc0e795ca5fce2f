#!/usr/bin/env python3
"""SRAM clock edges against accesses on the workload run, from the counter bound into each SRAM model."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=str(Path(__file__).resolve().parents[2]), help="checkout whose RTL and bench run")
parser.add_argument("--design", help="design description, default design.json under --root (the fix level's, say)")
parser.add_argument("--rtl", help="folder that replaces the design's RTL folder")
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
parser.add_argument("--srams", type=int, default=18, help="SRAM instances that must report")
parser.add_argument("--gated", action="store_true", help="fail unless every SRAM edge out of the core's reset is an access")
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    raise SystemExit(1)


root = Path(arguments.root).resolve()
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
counter = Path(__file__).resolve().parent / "sram_edges.sv"

# Sources and period as the bench runs them. The models sit beside the bench, and the cases in its data folder.
design_path = Path(arguments.design) if arguments.design else root / "design.json"
try:
    design = json.loads(design_path.read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read {design_path}: {error}")
rtl_folder = Path(design["files"][0]).parent
bench_folder = Path(design["bench"]["files"][0]).parent
files = design["files"]
if arguments.rtl:
    files = [str(Path(arguments.rtl) / Path(name).relative_to(rtl_folder)) if Path(name).parent == rtl_folder else name
             for name in files]
files = files + sorted(str(path.relative_to(root)) for path in (root / bench_folder / "models").glob("*.sv"))
files += design["bench"]["files"]
period = design["clocks"][0]["period_ns"]
cases = design["bench"]["data"][0]
missing = [name for name in files if not (root / name).is_file()]
if missing:
    fail(f"missing {missing[0]}")

# build
build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-j", str(arguments.jobs), "--Mdir", str(out / "obj"), "--top-module",
         design["bench"]["top"], "-o", "bench", *files, str(counter)]
with open(out / "build.log", "w") as log:
    if subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"the bench did not build, see {out / 'build.log'}")

# workload run
run = [str(out / "obj/bench"), *arguments.run.split(), f"+period_ns={period}"]
if cases != "tests/cases":
    run.insert(-1, f"+case_dir={cases}")
result = subprocess.run(run, cwd=root, capture_output=True, text=True)
(out / "run.log").write_text(result.stdout + result.stderr)
lines = result.stdout.splitlines()
if result.returncode != 0 or "BENCH PASS" not in lines:
    fail(f"the run {arguments.run} did not pass (exit {result.returncode}), see {out / 'run.log'}")

# one line a SRAM
pattern = re.compile(r"SRAM_EDGES (\S+)\.u_edges edges (\d+) accesses (\d+) reads (\d+) writes (\d+) "
                     r"unknown (\d+) in_reset (\d+) at ([\d.]+) ns")
rows = []
for line in lines:
    if line.startswith("SRAM_EDGES"):
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"cannot parse the counter line: {line}")
        rows.append((match.group(1).split(".", 2)[-1], *map(int, match.groups()[1:7]), float(match.group(8))))
if len(rows) != arguments.srams:
    fail(f"{len(rows)} SRAMs reported, {arguments.srams} expected")

end_ns = rows[0][7]
print(f"run {arguments.run}, {end_ns:.1f} ns, clk period {period} ns ({end_ns / period:.0f} periods)")
print(f"{'SRAM':44} {'edges':>7} {'accesses':>9} {'reads':>7} {'writes':>7} {'idle edges':>11} {'in reset':>9}")
total = [0, 0, 0, 0, 0]
for name, edges, accesses, reads, writes, unknown, in_reset, _ in sorted(rows):
    print(f"{name:44} {edges:7d} {accesses:9d} {reads:7d} {writes:7d} {edges - accesses:11d} {in_reset:9d}")
    total = [total[0] + edges, total[1] + accesses, total[2] + reads, total[3] + writes, total[4] + in_reset]
print(f"{'all':44} {total[0]:7d} {total[1]:9d} {total[2]:7d} {total[3]:7d} {total[0] - total[1]:11d} {total[4]:9d}")

unknown = [name for name, *counts in rows if counts[4]]
if unknown:
    fail(f"{len(unknown)} SRAMs saw an edge with ce_in or we_in unknown, first {unknown[0]}")
if arguments.gated:
    # Every gate passes every edge while the core is in reset, so those edges are left out; an access in reset
    # would make the count come out short and fails too.
    extra = [name for name, edges, accesses, reads, writes, unknown, in_reset, _ in rows
             if edges - in_reset != accesses]
    if extra:
        fail(f"{len(extra)} of {len(rows)} SRAMs see clock edges out of reset that are not accesses, first {extra[0]}")
    print(f"PASS every SRAM clock edge out of the core's reset is an access ({len(rows)} SRAMs)")
