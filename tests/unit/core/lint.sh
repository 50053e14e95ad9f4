#!/usr/bin/env bash
# Lint of the engine cluster
set -euo pipefail
cd "$(dirname "$0")/../../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "lint: verilator -Wall on pe_core"
verilator --lint-only -Wall +define+FUNCTIONAL --top-module pe_core \
  tests/unit/core/lint.vlt \
  tb/models/sg13g2_slgcp_1.sv \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  rtl/pe_clock_gate.sv rtl/pe_sram_1p_512x32.sv rtl/pe_sram_1p_512x64.sv \
  rtl/pe_sram_2p_512x32.sv rtl/pe_twiddle_rom.sv \
  rtl/pe_butterfly.sv rtl/pe_power.sv rtl/pe_transform.sv rtl/pe_corner_turn.sv \
  rtl/pe_map.sv rtl/pe_sequencer.sv rtl/pe_core.sv
echo "lint: PASS"
