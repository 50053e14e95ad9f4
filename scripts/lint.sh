#!/bin/bash
# Whole-design lint

set -euo pipefail
cd "$(dirname "$0")/.."

# read the file list and the top from design.json
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

sram_dir="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  tb/models/sg13g2_slgcp_1.sv
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# check that every file is there
missing=0
for file in "${files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "lint: missing $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "LINT FAIL: files missing"
  exit 1
fi
echo "lint: ${#files[@]} design files, top $top"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Switch off the warnings inside the kit's SRAM models, which are not ours.
# Each reset pin also reaches the other domain's synchronizer as data, for the
# FIFO reset handshake, and scan_in is only connected by scan insertion.
cat > "$work/waivers.vlt" <<EOF
\`verilator_config
lint_off -file "$sram_dir/*"
lint_off -rule SYNCASYNCNET -file "*rtl/palette_ep.sv" -match "*'fabric_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/palette_ep.sv" -match "*'sample_rst_n'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/palette_ep.sv" -match "*'scan_in'*"
EOF

status=0

# lint with Verilator
echo "lint: verilator --lint-only -Wall"
if verilator --lint-only -Wall --timing -DFUNCTIONAL --top-module "$top" \
     "$work/waivers.vlt" "${models[@]}" "${files[@]}" > "$work/verilator.log" 2>&1; then
  echo "lint: verilator clean"
else
  grep -E '^%(Warning|Error)' "$work/verilator.log" || tail -20 "$work/verilator.log"
  echo "lint: verilator found $(grep -cE '^%(Warning|Error)' "$work/verilator.log") problems"
  status=1
fi

# elaborate with Yosys and check the hierarchy
echo "lint: yosys read_slang, hierarchy -check"
if yosys -q -l "$work/yosys.log" -p "read_slang -D FUNCTIONAL --top $top ${models[*]} ${files[*]}; hierarchy -check -top $top" \
     > /dev/null 2>&1; then
  grep -i 'warning:' "$work/yosys.log" || true
  echo "lint: yosys clean"
else
  grep -iE 'error|warning' "$work/yosys.log" | head -40
  echo "lint: yosys failed"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "LINT PASS"
else
  echo "LINT FAIL"
fi
exit "$status"
