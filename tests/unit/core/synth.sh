#!/usr/bin/env bash
# Cell count and timing of the engine cluster
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit_core
mkdir -p "$out"

echo "core: synthesizing pe_core with the flow's operator maps and area script"
yosys -q -l "$out/synth.log" -c tests/unit/core/synth.tcl

echo "core: cells by module, buffers included"
grep -E "^=== |cells$" "$out/synth_modules.txt" | paste - - \
  | grep -v -E "pe_sram|pe_clock_gate|hierarchy" | awk '{printf "  %-50s %7d\n", $2, $4}'
awk '/sg13g2_/ { if ($3 ~ /sg13g2_buf_|tiehi|tielo/) buffers += $1; else logic += $1;
                 if ($3 ~ /dfrbpq/) flops += $1 }
     END { printf "core: %d logic cells (%d flops), %d buffers\n", logic, flops, buffers }' "$out/synth_mapped.txt"

echo "core: timing at the slow corner, ideal clock"
sta -no_splash -exit tests/unit/core/timing.tcl > "$out/timing.txt"
grep -E "^worst slack|^wns|^tns" "$out/timing.txt"
