#!/bin/bash
# One netlist testbench in Poppy from an all-X start (fourstate|scan_shift NETLIST OUT_DIR [CHAIN_ARGS])

set -u -o pipefail

test_name=$1
netlist=$2
out=$3
chain_args=${4:-}

POPPY=${POPPY:-poppy}
SIM_SEED=${SIM_SEED:-1}
SIM_THREADS=${SIM_THREADS:-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=${KIT_VERILOG:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
PLATFORM_DIR=${PLATFORM_DIR:-build/platform/asap7_m7}
MEMORY_MODEL=rtl/models/fakeram_256x128.v

fail() {
  echo "FAIL $test_name: $*"
  exit 1
}

case $test_name in
  fourstate | scan_shift) ;;
  *) fail "unknown test (fourstate or scan_shift)" ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "$out" ] && [ "$out" != / ] || fail "no output folder"
rm -rf "$out"
mkdir -p "$out"
echo "$test_name on $netlist" > "$out/netlist.txt"
sha256sum "$netlist" >> "$out/netlist.txt"

# netlist from a layout
if [[ $netlist == *.def ]]; then
  DEF_IN=$netlist VERILOG_OUT=$out/netlist.v PLATFORM_DIR=$PLATFORM_DIR \
    openroad -no_init -exit scripts/def_netlist.tcl > "$out/def_netlist.log" 2>&1 \
    || fail "reading $netlist failed, see $out/def_netlist.log"
  [ -s "$out/netlist.v" ] || fail "no netlist written from $netlist"
  netlist=$out/netlist.v
fi

# cell models under every flavour
python3 scripts/cell_models.py "$KIT_VERILOG" "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models: $(tail -1 "$out/cells.log")"

# chains
if [ "$test_name" = scan_shift ] && [ -z "$chain_args" ]; then
  python3 scripts/scan_chains.py "$netlist" --models "$out/cells.v" "$MEMORY_MODEL" \
    --plusargs "$out/chains.args" --order "$out/chains.order" | tee "$out/chains.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "scan chains, see $out/chains.log"
  chain_args=$out/chains.args
fi

# simulation
cat > "$out/files.f" <<EOF
-nospecify
--timescale 1ps/100fs
$out/cells.v
$MEMORY_MODEL
$netlist
tb/tb_$test_name.sv
EOF
if [ "$test_name" = scan_shift ]; then
  [ -f "$chain_args" ] || fail "no chain lengths $chain_args"
  cat "$chain_args" >> "$out/files.f"
fi

# A run passes only on exit 0, no FAIL line and the testbench's PASS line.
start=$(date +%s)
timeout "$SIM_TIMEOUT" "$POPPY" sim -f "$out/files.f" --top "tb_$test_name" --seed "$SIM_SEED" \
  --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(scan shift|fourstate|FAIL|PASS)' "$out/sim.log" | head -40
echo "$test_name: simulator exit $status after $seconds s, log $out/sim.log"

[ "$status" -ne 124 ] || fail "time-out after $SIM_TIMEOUT s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
! grep -q '^FAIL' "$out/sim.log" || fail "$(grep -c '^FAIL' "$out/sim.log") FAIL lines"
grep -qx "PASS $(tr _ ' ' <<< "$test_name")" "$out/sim.log" || fail "no PASS line"
echo "PASS $test_name: $netlist"
