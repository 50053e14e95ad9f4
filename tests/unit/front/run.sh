#!/usr/bin/env bash
# Front-end cluster unit test

set -u
cd "$(dirname "$0")/../../.."

build=build/unit_front
threads=2
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="rtl/pe_sync.sv rtl/pe_reset_sync.sv rtl/pe_clock_gate.sv rtl/pe_sram_1p_512x64.sv rtl/pe_twiddle_rom.sv
  rtl/pe_ingest_sample.sv rtl/pe_pilot_fifo.sv rtl/pe_ingest_check.sv rtl/pe_taper.sv rtl/pe_history.sv
  rtl/pe_interpolator.sv rtl/pe_front.sv"
models="tb/models/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mkdir -p "$build"

# check the tools and the SRAM models
for tool in verilator iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL front: $tool not found"
    exit 1
  fi
done
for model in $models; do
  if [ ! -f "$model" ]; then
    echo "FAIL front: $model not found"
    exit 1
  fi
done

# Lint the cluster. Warnings inside the kit's SRAM models are not ours, and
# each reset pin reaches the other domain's synchronizer as data on purpose.
echo "lint pe_front"
cat > "$build/waivers.vlt" <<WAIVERS
\`verilator_config
lint_off -file "$sram/*"
lint_off -rule SYNCASYNCNET -file "*rtl/pe_front.sv" -match "*'fabric_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/pe_front.sv" -match "*'sample_rst_n'*"
WAIVERS
if ! verilator --lint-only -Wall +define+FUNCTIONAL --top-module pe_front "$build/waivers.vlt" $rtl $models \
    > "$build/lint.log" 2>&1; then
  echo "FAIL front: lint, see $build/lint.log"
  grep -E "^%(Warning|Error)" "$build/lint.log" | head -5
  exit 1
fi

# write the case from the reference numerics
echo "case"
if ! python3 tests/unit/front/front_cases.py "$build/case"; then
  echo "FAIL front: the case generator failed"
  exit 1
fi

# build and run the bench
echo "build"
if ! verilator --binary --timing -j "$threads" +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module pe_front_tb -Mdir "$build/obj" -o pe_front_tb \
    $rtl $models tests/unit/front/pe_front_tb.sv > "$build/build.log" 2>&1; then
  echo "FAIL front: the bench does not build, see $build/build.log"
  exit 1
fi
echo "run, Verilator"
"$build/obj/pe_front_tb" +case="$build/case" > "$build/run.log" 2>&1
grep -E "^(config|reset|front|PASS|FAIL|ERROR)|interpolation" "$build/run.log"
if ! grep -q "^PASS front" "$build/run.log" || grep -q -E "^(FAIL|ERROR)" "$build/run.log"; then
  echo "FAIL"
  exit 1
fi

# repeat the run in four states, where an unknown output fails
echo "run, Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -s pe_front_tb -o "$build/front.vvp" tests/unit/front/pe_front_tb.sv \
    $models $rtl > "$build/build_icarus.log" 2>&1; then
  echo "FAIL front: the bench does not build in Icarus, see $build/build_icarus.log"
  exit 1
fi
vvp -n "$build/front.vvp" +case="$build/case" > "$build/run_icarus.log" 2>&1
grep -E "^(front|PASS|FAIL|ERROR)" "$build/run_icarus.log"
if grep -q "^PASS front" "$build/run_icarus.log" && ! grep -q -E "^(FAIL|ERROR)" "$build/run_icarus.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
