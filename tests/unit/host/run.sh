#!/bin/bash
# Host interface unit test

set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit_host
source=rtl/pe_host.sv
bench=tests/unit/host/host_tb.sv
mkdir -p "$build"

# With --inject, run on a copy in which a clear of IRQ_STATUS beats an event.
# The bench must then fail.
if [ "${1:-}" = "--inject" ]; then
  mkdir -p "$build/inject"
  sed 's/irq_status <= (irq_status & ~irq_clear) | irq_events;/irq_status <= (irq_status | irq_events) \& ~irq_clear;/' \
    "$source" > "$build/inject/pe_host.sv"
  if cmp -s "$source" "$build/inject/pe_host.sv"; then
    echo "[host] FAIL: the fault could not be injected"
    exit 1
  fi
  source="$build/inject/pe_host.sv"
  echo "[host] running on $source"
fi

result=0

# four-state run
echo "[host] Icarus build"
iverilog -g2012 -o "$build/host_tb.vvp" "$source" "$bench"
echo "[host] Icarus run"
vvp -n "$build/host_tb.vvp" | tee "$build/icarus.log"
if ! grep -qx '\[host\] PASS' "$build/icarus.log"; then
  result=1
fi

# two-state run, with the RTL assertions
echo "[host] Verilator build"
verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module host_tb \
  -Mdir "$build/verilator" "$source" "$bench" > "$build/verilator_build.log" 2>&1 || {
  tail -20 "$build/verilator_build.log"
  echo "[host] FAIL: Verilator build"
  exit 1
}
echo "[host] Verilator run"
"$build/verilator/Vhost_tb" | tee "$build/verilator.log" || result=1
if ! grep -qx '\[host\] PASS' "$build/verilator.log"; then
  result=1
fi

if [ "$result" -eq 0 ]; then
  echo "UNIT host PASS"
else
  echo "UNIT host FAIL"
fi
exit "$result"
