#!/bin/bash
# Four-state simulation of the whole design

set -euo pipefail
cd "$(dirname "$0")/../.."

# FOUR_STATE_DESIGN names another design file, such as eco/stepping.json for the
# steppings. Its bench and cell model come from the tree that holds its RTL, and
# it builds under build/NAME/four_state.
design=${FOUR_STATE_DESIGN:-design.json}
if [ "$design" = design.json ]; then
  build=build/four_state
else
  build=build/$(basename "$design" .json)/four_state
fi
mkdir -p "$build"

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
tree=$(dirname "$(dirname "${files[0]}")")
bench=$tree/tests/four_state/four_state_tb.sv
echo "[four_state] design $design, bench $bench"

sram_dir="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$tree/tb/models/sg13g2_slgcp_1.sv"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# With --inject, run on a copy of pe_host whose IRQ_STATUS keeps no reset
# value. The check must then fail on irq.
if [ "${1:-}" = "--inject" ]; then
  mkdir -p "$build/inject"
  for file in "${files[@]}"; do
    if [ "$(basename "$file")" = pe_host.sv ]; then
      host=$file
    fi
  done
  sed "s/^      irq_status <= [0-9]*'d0;\$/      irq_status <= irq_status;/" "$host" > "$build/inject/pe_host.sv"
  if cmp -s "$host" "$build/inject/pe_host.sv"; then
    echo "[four_state] FAIL: the fault could not be injected"
    exit 1
  fi
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = "$host" ]; then
      files[$index]="$build/inject/pe_host.sv"
    fi
  done
  echo "[four_state] running on $build/inject/pe_host.sv"
fi

# check that every file is there
for file in "${files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "[four_state] missing $file"
    echo "FOUR_STATE FAIL"
    exit 1
  fi
done

# The bench comes first so that its timescale also applies to the RTL.
echo "[four_state] Icarus build, ${#files[@]} design files"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
       "$bench" "${models[@]}" "${files[@]}" > "$build/build.log" 2>&1; then
  grep -v 'cannot be synthesized' "$build/build.log" | head -40
  echo "FOUR_STATE FAIL"
  exit 1
fi

echo "[four_state] Icarus run"
vvp -n "$build/four_state.vvp" | tee "$build/run.log"

# an assertion in the RTL fails the run too
errors=$(grep -c '^ERROR:' "$build/run.log" || true)
if [ "$errors" -ne 0 ]; then
  echo "FOUR_STATE FAIL: $errors assertion errors in the RTL"
  exit 1
fi
if grep -qx 'FOUR_STATE PASS' "$build/run.log"; then
  exit 0
fi
exit 1
