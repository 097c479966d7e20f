#!/bin/bash
# Fails unless DEF is the named release's layout (eco_start.sh DEF SHA256_FILE [RELEASE])
set -euo pipefail
release=${3:-1.0}
expected=$(cut -d' ' -f1 "$2")
found=$(sha256sum "$1" | cut -d' ' -f1)
if [ "$found" != "$expected" ]; then
  echo "ECO start: $1 has SHA-256 $found, release $release has $expected"
  exit 1
fi
echo "ECO start: $1 is release $release's layout ($found)"
