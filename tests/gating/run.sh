#!/bin/bash
# Clock gating checks of tests/gating/gating_checks.sv over every bench run of design.json and the directed reset run
# Arguments replace the runs. RTL points at another copy of the RTL, DESIGN_JSON at another design description (the
# fix level's, say), OUT at the build folder, JOBS at parallel runs.

set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/gating}
JOBS=${JOBS:-4}
DESIGN_JSON=${DESIGN_JSON:-design.json}
RTL=${RTL:-}
RAND_RESET=${RAND_RESET:-2}
SEED=${SEED:-1}
DIRECTED_RUN="+test=core_reset +case=reset_flags"
CHECKERS=tests/gating/gating_checks.sv
mkdir -p "$OUT"

# Sources and runs from $DESIGN_JSON, with the RTL taken from $RTL. The bench's models and checks sit beside its files.
# The runs read their cases from the bench's data folder, given as +case_dir where it is not tests/cases.
read_design() {
  python3 - "$1" "$DESIGN_JSON" "$RTL" <<'PYTHON'
import glob, json, os, sys
key, path, rtl = sys.argv[1:4]
design = json.load(open(path))
rtl_folder = os.path.dirname(design["files"][0])
bench_folder = os.path.dirname(design["bench"]["files"][0])
if key == "files":
    files = design["files"]
    if rtl:
        files = [os.path.join(rtl, os.path.relpath(f, rtl_folder)) if os.path.dirname(f) == rtl_folder else f
                 for f in files]
    print("\n".join(files + sorted(glob.glob(os.path.join(bench_folder, "models", "*.sv")))
                    + design["bench"]["files"]))
elif key == "bench":
    print(bench_folder)
elif key == "cases":
    print(design["bench"]["data"][0])
elif key == "runs":
    print("\n".join(" ".join(arg for arg in run.split() if not arg.startswith("+case_dir="))
                    for run in design["bench"]["plusargs"]))
elif key == "top":
    print(design["bench"]["top"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
PYTHON
}

if ! mapfile -t FILES < <(read_design files) || [ ${#FILES[@]} -eq 0 ]; then
  echo "FAIL gating checks: design.json could not be read"
  exit 1
fi
TOP=$(read_design top)
PERIOD=$(read_design period)
BENCH=$(read_design bench)
CASES=$(read_design cases)
CASE_FOLDER=()
if [ "$CASES" != tests/cases ]; then
  CASE_FOLDER=("+case_dir=$CASES")
fi
if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(read_design runs)
  RUNS+=("$DIRECTED_RUN")
fi

missing=0
for file in "${FILES[@]}" "$BENCH/ulgb_tb_checks.sv" "$CHECKERS" "$CASES/reset_flags/counts.hex"; do
  if [ ! -f "$file" ]; then
    echo "FAIL gating checks: missing $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

# build
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$JOBS" --Mdir "$OUT/obj" --top-module "$TOP" -o bench \
    "${FILES[@]}" "$BENCH/ulgb_tb_checks.sv" "$CHECKERS" > "$OUT/build.log" 2>&1; then
  tail -n 20 "$OUT/build.log"
  echo "FAIL gating checks: the bench did not build"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g'
}

# Unreset flops start random rather than at zero, so that the power-up reset is checked from unknown values.
for run in "${RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  log="$OUT/$(run_name "$run").log"
  # shellcheck disable=SC2086
  ( "$OUT/obj/bench" $run "${CASE_FOLDER[@]}" "+period_ns=$PERIOD" "+verilator+rand+reset+$RAND_RESET" \
      "+verilator+seed+$SEED" > "$log" 2>&1; echo "exit $?" >> "$log" ) &
done
wait

# verdicts
failures=0
for run in "${RUNS[@]}"; do
  name=$(run_name "$run")
  log="$OUT/$name.log"
  verdict="GATING PASS"
  if [ "$run" = "$DIRECTED_RUN" ]; then
    verdict="GATING PASS with the directed checks"
  fi
  if grep -q "^exit 0$" "$log" && grep -q "^BENCH PASS$" "$log" && grep -q "^CHECKS PASS$" "$log" \
      && grep -q "^$verdict$" "$log" && ! grep -q -E "%Error|BENCH FAIL|CHECKS FAIL|GATING FAIL" "$log"; then
    reads=$(awk '$2 == "p1_capture_read" { print $4 }' "$log")
    accesses=$(awk '$2 == "p2_sram_access" { print $4 }' "$log")
    groups=$(awk '$2 == "p3_reset_value" { print $4 }' "$log")
    resets=$(sed -n 's/^GATING resets released \([0-9]*\), .*began: *\(.*\)$/\1 (groups to clear \2)/p' "$log")
    srams=$(sed -n 's/^GATING SRAMs with an access checked \([0-9]* of [0-9]*\)$/\1/p' "$log")
    printf "pass  %-36s P1 %s P2 %s (SRAMs %s) P3 %s resets %s\n" "$name" "$reads" "$accesses" "$srams" "$groups" \
      "$resets"
  else
    printf "FAIL  %-36s %s\n" "$name" \
      "$(grep -m 1 -E '%Error|BENCH FAIL|CHECKS FAIL|GATING FAIL' "$log" || echo "no verdict: $(tail -n 1 "$log")")"
    failures=$((failures + 1))
  fi
done

echo "$(( ${#RUNS[@]} - failures )) passed, $failures failed"
[ $failures -eq 0 ]
