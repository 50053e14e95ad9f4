#!/usr/bin/env bash
# Unit test of the engine cluster
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=${CORE_BUILD:-build/unit_core}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

echo "core: building the butterfly bench"
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module pe_butterfly_tb --Mdir "$out/butterfly_obj" -o pe_butterfly_tb \
  rtl/pe_twiddle_rom.sv rtl/pe_butterfly.sv tests/unit/core/pe_butterfly_tb.sv > "$out/butterfly_build.log"

echo "core: running the butterfly over every twiddle"
"$out/butterfly_obj/pe_butterfly_tb" | tee "$out/butterfly_run.log"
grep -q "^pe_butterfly unit test: PASS" "$out/butterfly_run.log"

echo "core: writing the case with seed $seed"
python3 tests/unit/core/gen.py --seed "$seed" --out "$out"

echo "core: building the bench"
verilator --binary --timing -j 2 --assert +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module pe_core_tb --Mdir "$out/obj" -o pe_core_tb \
  tb/models/sg13g2_slgcp_1.sv \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  rtl/pe_clock_gate.sv rtl/pe_sram_1p_512x32.sv rtl/pe_sram_1p_512x64.sv \
  rtl/pe_sram_2p_512x32.sv rtl/pe_twiddle_rom.sv \
  rtl/pe_butterfly.sv rtl/pe_power.sv rtl/pe_transform.sv rtl/pe_corner_turn.sv \
  rtl/pe_map.sv rtl/pe_sequencer.sv rtl/pe_core.sv \
  tests/unit/core/pe_core_tb.sv > "$out/build.log"

echo "core: running"
"$out/obj/pe_core_tb" +data="$out" | tee "$out/run.log"
grep -q "^pe_core unit test: PASS" "$out/run.log"
