#!/usr/bin/env bash
# Timing of the engine cluster in the placed design
set -euo pipefail
cd "$(dirname "$0")/../../.."

database=$(realpath "${1:-build/flow/palette_ep/5_3_detail_place.odb}")
out=${CORE_BUILD:-build/unit_core}
margin=${CORE_MARGIN:-0.5}
mkdir -p "$out"
if [ ! -f "$database" ]; then
  echo "placed: FAIL, no placed database at $database (run make place)"
  exit 1
fi

echo "placed: estimating parasitics from the placement and reporting the cluster"
PROJECT_DIR=$PWD BUILD_DIR=$(dirname "$database") CHECK_DB=$database \
  openroad -exit -no_init -threads 2 tests/unit/core/placed.tcl > "$out/placed.txt" 2>&1
sed -n '/^placed: cluster register groups/,/^placed: worst/p' "$out/placed.txt" | head -40

# hold the cluster to the design margin
worst=$(awk '/^placed: worst cluster slack/ { print $5 }' "$out/placed.txt")
if [ -z "$worst" ]; then
  echo "placed: FAIL, no slack in $out/placed.txt"
  exit 1
fi
if awk -v worst="$worst" -v margin="$margin" 'BEGIN { exit !(worst < margin) }'; then
  echo "placed: FAIL, worst cluster slack $worst ns is below the $margin ns margin"
  exit 1
fi
echo "placed: PASS, worst cluster slack $worst ns, margin $margin ns"
