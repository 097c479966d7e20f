#!/bin/bash
# Bad netlists, each of which must fail its check (cases.sh NETLIST SCAN_NETLIST OUT_DIR)

set -u

netlist=$1
scan_netlist=$2
out=$3
sim=tools/sim/netlist_sim.sh
generate=tests/cases/netlist_cases.py

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS case $2"
  else
    failed=$((failed + 1))
    echo "FAIL case $2"
  fi
}

# expect_fail NAME LOG PATTERN STATUS: a non-zero status and PATTERN in LOG
expect_fail() {
  if [ "$4" -ne 0 ] && grep -qE -- "$3" "$2"; then
    result 0 "$1: failed as expected ($(grep -m1 -E -- "$3" "$2"))"
  else
    result 1 "$1: status $4, no line matching '$3' in $2"
  fi
}

mkdir -p "$out"

# good netlists; a case counts only after its good netlist passes
$sim fourstate "$netlist" "$out/good_fourstate" > "$out/good_fourstate.log" 2>&1
result $? "good fourstate on $netlist"
$sim scan_shift "$scan_netlist" "$out/good_scan" > "$out/good_scan.log" 2>&1
result $? "good scan shift on $scan_netlist"
good=$out/good_scan
chained=$scan_netlist
[ -f "$good/netlist.v" ] && chained=$good/netlist.v

# reset_cut
mkdir -p "$out/reset_cut"
python3 $generate reset_cut "$netlist" "$out/reset_cut/case.v" | tee "$out/reset_cut.log"
$sim fourstate "$out/reset_cut/case.v" "$out/reset_cut/run" >> "$out/reset_cut.log" 2>&1
expect_fail reset_cut "$out/reset_cut/run/sim.log" '^FAIL fourstate$' $?

# scan cases on the chained netlist
for case in scan_open scan_swap scan_clock scan_enable; do
  mkdir -p "$out/$case"
  if ! python3 $generate $case "$chained" "$out/$case/case.v" --order "$good/chains.order" \
      > "$out/$case.log" 2>&1; then
    result 1 "$case: no case netlist ($(tail -1 "$out/$case.log"))"
    continue
  fi
  cat "$out/$case.log"
  $sim scan_shift "$out/$case/case.v" "$out/$case/run" >> "$out/$case.log" 2>&1
  status=$?
  case $case in
    scan_open) expect_fail $case "$out/$case.log" 'FAIL scan chains: chain 0 is broken' $status ;;
    scan_swap) expect_fail $case "$out/$case.log" 'FAIL scan chains: [0-9]+ scan flops are on no chain' $status ;;
    scan_clock) expect_fail $case "$out/$case.log" 'FAIL scan chains: chain 0 on clk holds 1 flops on another clock' $status ;;
    scan_enable) expect_fail $case "$out/$case/run/sim.log" '^FAIL scan shift$' $status ;;
  esac
done

# The clock case again, simulated with the good lengths, so that the shift
# with one clock stopped is seen to catch a chain that crosses clocks.
if [ -f "$out/scan_clock/case.v" ]; then
  $sim scan_shift "$out/scan_clock/case.v" "$out/scan_clock/run_sim" "$good/chains.args" \
    > "$out/scan_clock_sim.log" 2>&1
  expect_fail scan_clock_sim "$out/scan_clock/run_sim/sim.log" '^FAIL scan shift$' $?
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
