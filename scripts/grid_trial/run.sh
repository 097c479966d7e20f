#!/bin/bash
# Grid trial: rebuild the grid of a routed layout and estimate the drop of both nets
#
#   scripts/grid_trial/run.sh BASE_ODB GRID_TCL POWER_REPORT WORK_DIR
#
# BASE_ODB is an OpenROAD database of a routed layout (the sign-off command
# writes one as layout/final.odb), POWER_REPORT that layout's sign-off
# power/instances.tsv. The bump list is made again from the new grid.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
base=$(realpath "$1"); grid=$(realpath "$2"); report=$(realpath "$3"); work=$4
platform=${PLATFORM_DIR:-$here/../../build/platform/asap7_m7}
threads=${THREADS:-4}
mkdir -p "$work"
cd "$work"

BASE_ODB=$base GRID_TCL=$grid OUT_ODB=trial.odb openroad -no_init -exit -threads "$threads" "$here/regrid.tcl" > regrid.log 2>&1
DESIGN_ODB=trial.odb PLATFORM_DIR=$platform POWER_TOML=power.toml openroad -no_init -exit "$here/../bumps.tcl" > bumps.log 2>&1
python3 "$here/sources.py" power.toml > sources.tcl
python3 "$here/powers.py" "$report" 4.0 > powers.tcl

for net in VDD VSS; do
  TRIAL_ODB=trial.odb POWERS_TCL=powers.tcl SOURCES_TCL=sources.tcl NET=$net VOLTAGE_CSV=$net.voltage.csv \
    openroad -no_init -exit -threads "$threads" "$here/drop.tcl" > $net.log 2>&1
  drop=$(grep "Worstcase IR drop" $net.log | awk '{print $(NF-1)}')
  share=$(grep "Percentage drop" $net.log | awk '{print $(NF-1)}')
  if [ -z "$drop" ] || [ -z "$share" ]; then
    echo "grid trial: no drop figure for $net (see $work/$net.log)"
    exit 1
  fi
  echo "grid trial: $net worst drop $drop V, $share %"
done
