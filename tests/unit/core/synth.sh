#!/usr/bin/env bash
# Cell count and timing of the engine cluster
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${CORE_BUILD:-build/unit_core}
mkdir -p "$out"

echo "core: synthesizing pe_core with the flow's operator maps and area script"
yosys -q -l "$out/synth.log" -c tests/unit/core/synth.tcl

echo "core: cells by module, buffers included"
grep -E "^=== |cells$" "$out/synth_modules.txt" | paste - - \
  | grep -v -E "pe_sram|pe_clock_gate|hierarchy" | awk '{printf "  %-50s %7d\n", $2, $4}'
awk '/sg13g2_/ { if ($3 ~ /sg13g2_buf_|tiehi|tielo/) buffers += $1; else logic += $1;
                 if ($3 ~ /dfrbpq/) flops += $1 }
     END { printf "core: %d logic cells (%d flops), %d buffers\n", logic, flops, buffers }' "$out/synth_mapped.txt"

echo "core: timing at the slow corner, ideal clock, wire load by fanout"
sta -no_splash -exit tests/unit/core/timing.tcl > "$out/timing.txt"
sed -n '/^register groups below/,/^worst sram/p' "$out/timing.txt" | head -40

# hold every register path to the design margin
margin=${CORE_MARGIN:-0.5}
worst=$(awk '/^worst register slack/ { print $4 }' "$out/timing.txt")
if [ -z "$worst" ]; then
  echo "core: FAIL, no register slack in $out/timing.txt"
  exit 1
fi
if awk -v worst="$worst" -v margin="$margin" 'BEGIN { exit !(worst < margin) }'; then
  echo "core: FAIL, worst register slack $worst ns is below the $margin ns margin"
  exit 1
fi
echo "core: PASS, worst register slack $worst ns, margin $margin ns"
