#!/usr/bin/env bash
# Echo cluster unit test

set -u
cd "$(dirname "$0")/../../.."

build=build/unit_echo
threads=2
rtl="rtl/pe_clock_gate.sv tb/models/sg13g2_slgcp_1.sv rtl/pe_tracker_lane.sv rtl/pe_echo_tracker.sv rtl/pe_echo_output.sv rtl/pe_echo.sv"
bench=tests/unit/echo/pe_echo_tb.sv
failures=0
mkdir -p "$build"

# check that one run ends in PASS
check() {
  local name=$1
  local log=$2
  if tail -n 20 "$log" | grep -q "^PASS "; then
    echo "  $name: $(grep "^pe_echo TAPS" "$log")"
  else
    echo "  $name: FAIL, see $log"
    grep -m 5 -E "ERROR|Error|FAIL" "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

for tool in verilator iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# lint the cluster at every tap count
for taps in 4 8 16; do
  echo "lint TAPS=$taps"
  if ! verilator --lint-only -Wall -GTAPS="$taps" --top-module pe_echo $rtl > "$build/lint$taps.log" 2>&1; then
    echo "  FAIL, see $build/lint$taps.log"
    failures=$((failures + 1))
  fi
done

# simulate in Verilator at every tap count
for taps in 4 8 16; do
  echo "build TAPS=$taps"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module pe_echo_tb -GTAPS="$taps" \
      -Mdir "$build/taps$taps" $rtl $bench > "$build/build$taps.log" 2>&1; then
    echo "  FAIL, see $build/build$taps.log"
    failures=$((failures + 1))
    continue
  fi
  for seed in 1 2 3; do
    echo "run TAPS=$taps seed=$seed"
    "$build/taps$taps/Vpe_echo_tb" +seed="$seed" +dump="$build/taps$taps.$seed.dump" > "$build/run$taps.$seed.log" 2>&1
    check "TAPS=$taps seed=$seed" "$build/run$taps.$seed.log"
  done

  # compare the bench's expected taps with the model's
  echo "compare TAPS=$taps with model/numerics.py"
  if ! python3 tests/unit/echo/check_taps.py "$build/taps$taps.1.dump" > "$build/model$taps.log" 2>&1; then
    echo "  FAIL, see $build/model$taps.log"
    failures=$((failures + 1))
  else
    echo "  $(tail -n 1 "$build/model$taps.log")"
  fi
done

# simulate once in four states, so that an unknown output fails
echo "build Icarus TAPS=8"
if iverilog -g2012 -P pe_echo_tb.TAPS=8 -o "$build/icarus8.vvp" $rtl $bench > "$build/icarus_build.log" 2>&1; then
  echo "run Icarus TAPS=8 seed=4"
  vvp -n "$build/icarus8.vvp" +seed=4 +symbols=60 > "$build/icarus8.log" 2>&1
  check "Icarus TAPS=8 seed=4" "$build/icarus8.log"
else
  echo "  FAIL, see $build/icarus_build.log"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "PASS echo unit test"
else
  echo "FAIL echo unit test: $failures failed steps"
  exit 1
fi
