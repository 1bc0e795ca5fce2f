#!/bin/bash
# Testbench runs in Verilator with the checks of tb/ulgb_tb_checks.sv bound inside the RTL
# Each argument is one run's plusargs, else every run of design.json. EXTRA_SOURCES adds files to the build.

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/internal_checks}
JOBS=${JOBS:-4}
mkdir -p "$OUT"

# sources, runs and period from design.json
read_design() {
  python3 - "$1" <<'EOF'
import glob, json, sys
design = json.load(open("design.json"))
key = sys.argv[1]
if key == "files":
    print("\n".join(design["files"] + sorted(glob.glob("tb/models/*.sv")) + design["bench"]["files"]))
elif key == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif key == "top":
    print(design["bench"]["top"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

mapfile -t FILES < <(read_design files)
TOP=$(read_design top)
PERIOD=$(read_design period)
if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(read_design runs)
fi

# build
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$JOBS" --Mdir "$OUT/obj" --top-module "$TOP" -o bench \
    "${FILES[@]}" tb/ulgb_tb_checks.sv ${EXTRA_SOURCES:-} > "$OUT/build.log" 2>&1; then
  tail -n 20 "$OUT/build.log"
  echo "FAIL internal checks: the bench did not build"
  exit 1
fi

# runs
failures=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g')
  log="$OUT/$name.log"
  # shellcheck disable=SC2086
  "$OUT/obj/bench" $run "+period_ns=$PERIOD" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && grep -q "^CHECKS PASS$" "$log" \
      && ! grep -q -E "%Error|BENCH FAIL|CHECKS FAIL" "$log"; then
    printf "pass  %-28s %s\n" "$name" "$(grep "^CHECK " "$log" | cut -d' ' -f2- | paste -sd' ')"
  else
    printf "FAIL  %-28s exit %d: %s\n" "$name" "$status" \
      "$(grep -m 1 -E '%Error|BENCH FAIL|CHECKS FAIL' "$log" || tail -n 1 "$log")"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL internal checks: $failures of ${#RUNS[@]} runs"
  exit 1
fi
echo "PASS internal checks: all ${#RUNS[@]} runs"
