#!/bin/bash
# The RTL testbench in Poppy ([--expect-fail] LANES SOURCE_DIR OUT_DIR TEST:SEED ...)

set -u -o pipefail

expect_fail=0
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi
lanes=$1
source_dir=$2
out=$3
shift 3

POPPY=${POPPY:-poppy}
SIM_THREADS=${SIM_THREADS:-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=${KIT_VERILOG:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
PERIOD_NS=0.6896

fail() {
  echo "FAIL rtl_bench: $*"
  exit 1
}

[ $# -gt 0 ] || fail "no test given"
[ -f "$source_dir/rtl/files.f" ] || fail "no $source_dir/rtl/files.f"
[ -n "$out" ] && [ "$out" != / ] || fail "no output folder"
rm -rf "$out"
mkdir -p "$out"

# the clock-gate cell that the RTL instantiates
python3 scripts/cell_models.py "$KIT_VERILOG" "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models: $(tail -1 "$out/cells.log")"

# LANES of the testbench and of dut, since the testbench may not override dut's
cat > "$out/lanes.sv" <<EOF
config bench_lanes;
  design tb_dasyure_fpn;
  instance tb_dasyure_fpn use #(.LANES($lanes));
  instance tb_dasyure_fpn.dut use #(.LANES($lanes));
endconfig
EOF

{
  echo "-v $out/cells.v"
  echo "$source_dir/rtl/models/fakeram_256x128.v"
  grep -v '^[[:space:]]*\(#\|//\|$\)' "$source_dir/rtl/files.f" | sed "s#^#$source_dir/#"
  echo "$source_dir/tb/fpn_model.sv"
  echo "$source_dir/tb/tb_dasyure_fpn.sv"
  echo "$out/lanes.sv"
} > "$out/files.f"

passed=0
failed=0
for run in "$@"; do
  name=${run%%:*}
  seed=${run#*:}
  [ "$seed" != "$run" ] || seed=1
  log=$out/$name.$seed.log
  timeout "$SIM_TIMEOUT" "$POPPY" sim -f "$out/files.f" --top bench_lanes \
    --seed "$seed" --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" \
    "+test=$name" "+seed=$seed" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' - | sed 's/,/, /g')
  # A bad input counts only if the testbench itself fails it: a build error,
  # a crash or a time-out is no catch.
  if [ $expect_fail -eq 0 ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS test=$name seed=$seed, $lanes lanes ($figures)"
      passed=$((passed + 1))
    else
      echo "FAIL test=$name seed=$seed, $lanes lanes: exit $status, last line '$last', see $log"
      grep -m 3 '^ERROR' "$log"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 124 ] && [ "$last" = "BENCH FAIL" ]; then
      echo "CAUGHT test=$name seed=$seed, $lanes lanes: $(grep -c '^ERROR' "$log") error lines, see $log"
      grep -m 2 '^ERROR' "$log"
      passed=$((passed + 1))
    else
      echo "MISSED test=$name seed=$seed, $lanes lanes: exit $status, last line '$last', see $log"
      failed=$((failed + 1))
    fi
  fi
done

echo "rtl_bench at $lanes lanes: $passed of $((passed + failed)) runs as expected"
[ $failed -eq 0 ]
