#!/bin/bash
# Removes the saved results of every flow stage whose inputs' content changed
# since the stage last ran, and of all stages after it.
# usage: stage_inputs.sh RESULTS_DIR
set -euo pipefail
results=$1
mkdir -p "$results"

stages=(2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final)
declare -A inputs=(
  [2_floorplan]="flow/config.mk tools/flow.mk tools/repair_policy.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl constraints/func.sdc constraints/flow.sdc"
  [3_place]="flow/regions.tcl flow/scan_procs.tcl flow/scan_stitch.tcl flow/place_repair.tcl"
  [4_cts]="flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/port_buffers.tcl constraints/shift.sdc"
  [5_1_grt]="flow/grt_ports.tcl"
  [5_route]="tools/route_eco.tcl"
  [6_final]="flow/final_prepare.tcl"
)
prefixes() {
  case $1 in
    2_floorplan) echo "2_" ;;
    3_place) echo "3_" ;;
    4_cts) echo "4_" ;;
    5_1_grt) echo "5_1" ;;
    5_route) echo "5_2 5_3 5_route" ;;
    6_final) echo "6_" ;;
  esac
}

redo=0
for stage in "${stages[@]}"; do
  files=""
  for file in ${inputs[$stage]}; do
    if [ -e "$file" ]; then files="$files $file"; fi
  done
  sum=$( (echo "$files"; if [ -n "$files" ]; then cat $files; fi) | sha256sum | cut -d' ' -f1)
  stamp="$results/.inputs.$stage"
  if [ $redo = 1 ] || [ "$(cat "$stamp" 2>/dev/null)" != "$sum" ]; then
    if [ $redo = 0 ]; then
      echo "inputs of $stage changed: its results and those of later stages are removed"
    fi
    redo=1
    for prefix in $(prefixes "$stage"); do
      rm -f "$results"/${prefix}*.odb "$results"/${prefix}*.def "$results"/${prefix}*.gds "$results"/${prefix}*.v
    done
  fi
  echo "$sum" > "$stamp"
done
