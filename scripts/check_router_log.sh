#!/bin/bash
# Router DRC count from the detailed-routing log; a count above zero fails
# unless signoff/pending lists the routing check.
# usage: check_router_log.sh ROUTE_LOG PENDING [NAME]
set -uo pipefail
log=$1
pending=$2
name=${3:-dasyure_fpn}

if [ ! -r "$log" ]; then
  echo "FAIL router log $log is missing"
  exit 1
fi
line=$(grep -E '\[INFO DRT-0199\] +Number of violations = [0-9]+' "$log" | tail -1)
if [ -z "$line" ]; then
  echo "FAIL no violation count (DRT-0199) in $log"
  exit 1
fi
count=$(echo "$line" | sed -E "s/.*= ([0-9]+).*/\1/")
if [ "$count" -eq 0 ]; then
  echo "PASS router DRC violations 0 ($log)"
  exit 0
fi
if grep -qE "^$name:routing[[:space:]]" "$pending" 2>/dev/null; then
  echo "PASS router DRC violations $count, listed in $pending"
  exit 0
fi
echo "FAIL router DRC violations $count, not listed in $pending"
exit 1
