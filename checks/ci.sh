#!/usr/bin/env bash
# Every check that CI runs, each counted; a check that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $OUT/$name.log:"
    tail -n 25 "$OUT/$name.log"
  fi
}

step model_selftest python3 tests/test_model.py
step vectors_current bash -c "python3 tests/cases/generate.py && git diff --quiet -- tests/cases"
step fourstate_control_outputs bash tools/fourstate_check.sh
step internal_checks env OUT="$OUT/internal_checks" bash tests/internal_checks.sh
step gating_checks env OUT="$OUT/gating" JOBS=4 bash tests/gating/run.sh
step sram_edges_gated python3 tests/power/sram_edges.py --out "$OUT/sram_edges" --gated
step map_groups_case env OUT="$OUT/map_groups" bash tests/internal_checks.sh "+test=mixed +case=map_groups"
step bench_runs_outside_signoff env OUT="$OUT/bench_runs_outside_signoff" bash tests/internal_checks.sh \
  "+test=core_reset" "+test=backpressure +seed=2"
step bench_faults make bench-faults
step formal_word_mapper_unwind sby -f tests/formal/word_mapper_unwind.sby -d "$OUT/word_mapper_unwind"
step formal_pucch_align sby -f tests/formal/pucch_align.sby --prefix "$OUT/pucch_align"
step formal_pusch_abort sby -j 4 -f tests/formal/pusch_abort.sby --prefix "$OUT/pusch_abort"
step formal_pusch_answered_copy yosys -q -l "$OUT/pusch_answered_copy.yosys.log" tests/formal/pusch_answered_copy.ys
step formal_pusch_answered sby -j 4 -f tests/formal/pusch_answered.sby --prefix "$OUT/pusch_answered"
step formal_desc_ignored_bits yosys -q -l "$OUT/desc_ignored_bits.yosys.log" tests/formal/desc_ignored_bits.ys
step signoff_function signoff run signoff/udine_ulgb.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff_function"
step flow_to_placement make place
step floorplan_check make floorplan-check
step equivalence make equivalence
step early_signoff make early
step fix_function make fix-function
step fix_bench_faults make fix-bench-faults
step fix_early_signoff make fix-early
step fix_gating make fix-gating

grep -E "^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF" "$OUT/signoff_function.log" || true
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
