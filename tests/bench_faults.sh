#!/bin/bash
# Testbench runs on RTL alone for resynchronization, reset edges, the shadow's reset, the tables that a core
# reset drops and repeated core resets, at FIFO depths 4 and 12.
# SRC is the folder that holds rtl/, tb/ and tests/cases (the fix revision's patched copy, for one), RTL may point
# at another rtl/ folder, and each argument is one run as "depth plusargs", else every run below.

set -u
cd "$(dirname "$0")/.."

SRC=$(realpath "${SRC:-.}")
RTL=$(realpath "${RTL:-$SRC/rtl}")
OUT=$(realpath -m "${OUT:-build/bench_faults}")
JOBS=${JOBS:-4}
mkdir -p "$OUT"

RUNS=(
  "4 +test=resync +case=lost_table_10"
  "12 +test=resync +case=lost_table_10"
  "4 +test=resync +case=lost_table_16"
  "12 +test=resync +case=lost_table_16"
  "4 +test=resync +case=lost_table_pusch1"
  "12 +test=resync +case=lost_table_pusch1"
  "4 +test=resync +case=unexpected_start"
  "12 +test=resync +case=unexpected_start"
  "4 +test=resync +case=ref_seven_later"
  "12 +test=resync +case=ref_seven_later"
  "4 +test=resync_reset"
  "12 +test=resync_reset"
  "4 +test=reset_edges +reset_offset_ps=100 +verilator+rand+reset+1"
  "4 +test=reset_edges +reset_offset_ps=800"
  "12 +test=reset_edges +reset_offset_ps=450 +verilator+rand+reset+1"
  "4 +test=shadow_reset"
  "4 +test=reset_tables +case=reset_lost_table +reset_slot=5"
  "12 +test=reset_tables +case=reset_lost_table +reset_slot=5 +tables_ahead=5"
  "4 +test=reset_tables +case=reset_tables_ahead +reset_slot=5"
  "12 +test=reset_tables +case=reset_tables_ahead +reset_slot=5"
  "4 +test=reset_repeat"
  "12 +test=reset_repeat"
  "4 +test=reset_repeat +start_edge=on"
  "12 +test=reset_repeat +start_edge=on"
  "4 +test=reset_repeat +start_edge=late"
  "12 +test=reset_repeat +start_edge=late"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# sources of design.json, rtl/ files from RTL and the bench from SRC
mapfile -t FILES < <(python3 - "$SRC" "$RTL" <<'PYTHON'
import glob, json, os, sys
source, rtl = sys.argv[1:]
design = json.load(open("design.json"))
for name in design["files"]:
    print(os.path.join(rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else os.path.join(source, name))
for name in sorted(glob.glob(os.path.join(source, "tb/models/*.sv"))):
    print(name)
for name in design["bench"]["files"]:
    print(os.path.join(source, name))
PYTHON
)
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#FILES[@]} -lt 3 ] || [ -z "$TOP" ]; then
  echo "FAIL bench faults: no sources from design.json"
  exit 1
fi

# One build per FIFO depth. The top's default depth is rewritten in a copy, since a parameter given to the
# simulator reaches the bench's top only.
build() {
  local depth=$1
  local folder="$OUT/depth$depth"
  local files=()
  mkdir -p "$folder"
  for file in "${FILES[@]}"; do
    if [ "$(basename "$file")" = "udine_ulgb.sv" ]; then
      sed -E "s/^(  parameter int FIFO_DEPTH = )[0-9]+$/\1$depth/" "$file" > "$folder/udine_ulgb.sv"
      if ! grep -q -E "^  parameter int FIFO_DEPTH = $depth$" "$folder/udine_ulgb.sv"; then
        echo "FAIL bench faults: no FIFO_DEPTH default to set in $file"
        return 1
      fi
      files+=("$folder/udine_ulgb.sv")
    else
      files+=("$file")
    fi
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$JOBS" --Mdir "$folder/obj" --top-module "$TOP" -o bench \
      "${files[@]}" "$SRC/tb/ulgb_tb_shadow_reset.sv" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    echo "FAIL bench faults: the bench did not build at FIFO_DEPTH $depth"
    return 1
  fi
}

for depth in $(printf "%s\n" "${RUNS[@]}" | cut -d' ' -f1 | sort -u); do
  build "$depth" || exit 1
done

# runs, from the checkout, where the bench finds its cases (the fix revision's bench looks in its own copy)
failures=0
for run in "${RUNS[@]}"; do
  depth=${run%% *}
  plusargs=${run#* }
  name=depth$depth,$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g')
  log="$OUT/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/depth$depth/obj/bench" $plusargs "+period_ns=$PERIOD" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q -E "%Error|BENCH FAIL" "$log"; then
    printf "pass  %-58s %5.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 "beats checked" "$log")"
  else
    printf "FAIL  %-58s %5.1f s  exit %d: %s\n" "$name" "$seconds" "$status" \
      "$(grep -m 1 -E '%Error|BENCH FAIL' "$log" || tail -n 1 "$log")"
    failures=$((failures + 1))
  fi
  grep -E "^(RESET EDGE|SHADOW RESET|core reset)" "$log" | sed 's/^/      /'
done

if [ $failures -ne 0 ]; then
  echo "FAIL bench faults: $failures of ${#RUNS[@]} runs"
  exit 1
fi
echo "PASS bench faults: all ${#RUNS[@]} runs"
