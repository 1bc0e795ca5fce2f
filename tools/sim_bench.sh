#!/bin/bash
# Testbench runs in poppy (four states); each argument is one run's plusargs, else every run of the bench

set -u
cd "$(dirname "$0")/.."

SIM_EXE=${SIM_EXE:-poppy}
LOG_DIR=build/tb/poppy
mkdir -p "$LOG_DIR"

# sources, runs and period from design.json where it exists
read_design() {
  python3 - "$1" <<'EOF'
import glob, json, os, sys
key = sys.argv[1]
design = json.load(open("design.json")) if os.path.exists("design.json") else None
if key == "files":
    # the memory and clock gate cell models stand beside the RTL
    if design:
        files = design["files"] + sorted(glob.glob("tb/models/*.sv")) + design["bench"]["files"]
    else:
        rtl = sorted(glob.glob("rtl/*.sv"))
        files = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if not f.endswith("_pkg.sv")]
        files += sorted(glob.glob("tb/models/*.sv"))
        files += ["tb/ulgb_tb_source.sv", "tb/ulgb_tb_ring_agent.sv", "tb/udine_ulgb_tb.sv"]
    print("\n".join(files))
elif key == "runs":
    runs = design["bench"]["plusargs"] if design else [
        "+test=workload", "+test=dmrs_ptrs_one", "+test=dmrs_ptrs_two", "+test=hopping", "+test=mixed",
        "+test=short_source", "+test=config_split", "+test=late_table", "+test=backpressure +seed=1",
        "+test=core_reset", "+test=ring_reset", "+test=backpressure +seed=2"]
    print("\n".join(runs))
elif key == "period":
    print(design["clocks"][0]["period_ns"] if design else 0.941)
EOF
}

read_design files > "$LOG_DIR/files.f"
PERIOD=$(read_design period)
if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(read_design runs)
fi

failures=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g')
  log="$LOG_DIR/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$SIM_EXE" sim -f "$LOG_DIR/files.f" --top udine_ulgb_tb --timescale 1ns/1ps --threads 1 \
    --cache "$LOG_DIR/cache" $run "+period_ns=$PERIOD" > "$log" 2> "$log.stderr"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf "pass  %-32s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-32s %6.1f s  exit %d: %s\n" "$name" "$seconds" "$status" \
      "$(grep -h -m 1 -E 'BENCH FAIL|ERROR|rror' "$log" "$log.stderr" || echo "$last")"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures of ${#RUNS[@]} runs failed"
  exit 1
fi
echo "all ${#RUNS[@]} runs passed"
