#!/usr/bin/env bash
# CI steps in two lanes side by side, each step's output in build/ci/STEP.log
#
# The RTL lane runs the testbench, mutants and coverage; the layout lane
# synthesizes, lays out and routes, then runs the checks on the placed and
# routed design side by side. Thread counts are pinned so that the lanes
# stay within the machine's cores and runs repeat exactly.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
make="make --no-print-directory"

# Post-layout steps must not remake the layout, and run side by side
built="-o finish -o layout -o place"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if $make "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - started))" > "$logs/$name.status"
  else
    echo "fail $((SECONDS - started))" > "$logs/$name.status"
  fi
}

rtl_lane() {
  step bench bench NUM_CORES=6
}

layout_lane() {
  step tech tech
  step layout layout NUM_CORES=8
  if [ "$(cut -d' ' -f1 "$logs/layout.status")" != pass ]; then
    return
  fi
  step placed-def $built build/flow/results/asap7/dasyure_fpn/base/3_place.def
  step early $built early NUM_CORES=2 &
  step check-floorplan $built check-floorplan &
  step routed $built routed NUM_CORES=4 &
  step equiv-final $built equiv-final EQUIV_THREADS=2 &
  wait
}

rtl_lane &
layout_lane &
wait

passed=0
failed=0
for name in tech bench layout placed-def early check-floorplan routed equiv-final; do
  echo "== $name"
  if [ -f "$logs/$name.log" ]; then
    cat "$logs/$name.log"
  fi
  read -r status seconds < "$logs/$name.status" 2>/dev/null || { status=fail; seconds=0; echo "$name did not run"; }
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "CI PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "CI FAIL $name (${seconds} s)"
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
