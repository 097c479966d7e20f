#!/usr/bin/env bash
# CI steps in two lanes side by side, each step's output in build/ci/STEP.log
# Thread counts are pinned, so that the lanes stay within the machine's cores
# and runs repeat exactly.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
make="make --no-print-directory"

# Post-layout steps must not remake the layout, and run side by side
built="-o finish -o layout -o place -o eco-layout -o eco12-layout -o eco12-synth"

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
  # the derived platform comes from the layout lane's first step
  while [ ! -f "$logs/tech.status" ]; do sleep 2; done
  step eco12-synth eco12-synth NUM_CORES=4
  step bench bench NUM_CORES=6
}

layout_lane() {
  step tech tech
  step layout layout NUM_CORES=8
  if [ "$(cut -d' ' -f1 "$logs/layout.status")" != pass ]; then
    return
  fi
  step eco-layout eco-layout NUM_CORES=8
  if [ "$(cut -d' ' -f1 "$logs/eco-layout.status")" != pass ]; then
    return
  fi
  step eco12-layout eco12-layout NUM_CORES=8
  if [ "$(cut -d' ' -f1 "$logs/eco12-layout.status")" != pass ]; then
    return
  fi
  step placed-def $built build/flow/results/asap7/dasyure_fpn/base/3_place.def
  step early $built early NUM_CORES=2 &
  step check-floorplan $built check-floorplan &
  step routed $built routed NUM_CORES=4 &
  # the patched synthesis comes from the RTL lane
  while [ ! -f "$logs/eco12-synth.status" ]; do sleep 5; done
  step equiv-eco12 $built equiv-eco12 EQUIV_THREADS=2 &
  wait
}

rtl_lane &
layout_lane &
wait

passed=0
failed=0
for name in tech eco12-synth bench layout eco-layout eco12-layout placed-def early check-floorplan routed equiv-eco12; do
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
