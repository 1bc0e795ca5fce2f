#!/bin/bash
# Each patch of tests/gating/faults applied to a copy of rtl/; the checks that its header names must fail
# Arguments select patches by name. OUT is the build folder and JOBS goes to run.sh.

set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/gating}/faults
mkdir -p "$OUT"

if [ $# -gt 0 ]; then
  PATCHES=()
  for name in "$@"; do
    PATCHES+=("tests/gating/faults/${name%.patch}.patch")
  done
else
  PATCHES=(tests/gating/faults/*.patch)
fi

missed=0
for patch in "${PATCHES[@]}"; do
  name=$(basename "$patch" .patch)
  copy="$OUT/$name"
  if [ ! -f "$patch" ] || ! head -n 1 "$patch" | grep -q "^deliberate test bug"; then
    echo "MISSED  $name: no patch, or its first line does not say deliberate test bug"
    missed=$((missed + 1))
    continue
  fi
  expected=$(sed -n 's/^expect: //p' "$patch")
  run=$(sed -n 's/^run: //p' "$patch")
  rand_reset=$(sed -n 's/^rand_reset: //p' "$patch")

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -p1 -s -d "$copy" < "$patch"; then
    echo "MISSED  $name: the patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  OUT="$copy/build" RTL="$copy/rtl" RAND_RESET="${rand_reset:-2}" tests/gating/run.sh "$run" > "$copy/run.txt" 2>&1
  status=$?
  log="$copy/build/$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g').log"
  caught=1
  [ $status -ne 0 ] || caught=0
  for check in $expected; do
    grep -q "^GATING FAIL $check " "$log" 2>/dev/null || caught=0
  done
  if [ $caught -eq 1 ]; then
    echo "caught  $name ($run): $(grep -c '^GATING FAIL [a-z]' "$log") failure lines, first of each expected check:"
    for check in $expected; do
      echo "        $(grep -m 1 "^GATING FAIL $check " "$log")"
    done
    grep -h -m 1 "BENCH FAIL" "$log" | sed 's/^/        bench: /'
  else
    echo "MISSED  $name ($run): expected $expected to fail, run.sh exit $status"
    tail -n 2 "$copy/run.txt" | sed 's/^/        /'
    missed=$((missed + 1))
  fi
done

echo "$(( ${#PATCHES[@]} - missed )) passed, $missed failed (a planted fault passes when its checks fail)"
[ $missed -eq 0 ]
