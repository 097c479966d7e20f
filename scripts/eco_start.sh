#!/bin/bash
# Fails unless the layout that the ECO starts from is release 1.0's.
# usage: eco_start.sh DEF SHA256_FILE
set -euo pipefail
expected=$(cut -d' ' -f1 "$2")
found=$(sha256sum "$1" | cut -d' ' -f1)
if [ "$found" != "$expected" ]; then
  echo "ECO start: $1 has SHA-256 $found, release 1.0 has $expected"
  exit 1
fi
echo "ECO start: $1 is release 1.0's layout ($found)"
