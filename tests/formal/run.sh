#!/bin/bash
# Mutant proofs

set -uo pipefail
cd "$(dirname "$0")/../.."

out="${FORMAL_DIR:-build/formal}"
mkdir -p "$out" && out="$(cd "$out" && pwd)"
jobs="${FORMAL_JOBS:-3}"
limit="${FORMAL_TIMEOUT:-1800}"

export RTL="$PWD/rtl"
export FORMAL="$PWD/tests/formal"
export CELL="$PWD/tb/models/sg13g2_slgcp_1.sv"

# proofs: patch, then the SBY files that must pass
declare -A patches=(
  [sequencer_report_request]=sequencer_report_request.patch
  [taper_magnitude]=taper_magnitude.patch
  [interpolator_out_word]=interpolator_out_word.patch
  [ingest_walk_beyond]=ingest_walk_beyond.patch
  [crossing_release]=
)
declare -A checks=(
  [sequencer_report_request]="sequencer_report_request.sby"
  [taper_magnitude]="taper_magnitude.sby taper_clock.sby"
  [interpolator_out_word]="interpolator_idle.sby interpolator_out_word.sby"
  [ingest_walk_beyond]="ingest_walk.sby ingest_walk_beyond.sby"
  [crossing_release]="crossing_release.sby:proof"
)
order=(sequencer_report_request taper_magnitude interpolator_out_word ingest_walk_beyond crossing_release)

failures=0

fail() {
  echo "[formal] FAIL: $1"
  failures=$((failures + 1))
}

# check the tools
for tool in sby yosys yosys-smtbmc yosys-abc z3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "[formal] FAIL: $tool is not installed"
    exit 1
  fi
done

# copy the RTL and apply a mutant
prepare() {
  local name=$1 patch_file=$2
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/gate"
  if [ -n "$patch_file" ]; then
    if ! patch -s -p1 -d "$out/$name/gate" < "$FORMAL/$patch_file"; then
      fail "$name: $patch_file does not apply to rtl/"
      return 1
    fi
    if diff -q -r rtl "$out/$name/gate" > /dev/null; then
      fail "$name: $patch_file changes nothing"
      return 1
    fi
  fi
  export GATE="$out/$name/gate"
}

# run one SBY file, or one task of it (FILE:TASK); PASS only if every task passed
run_sby() {
  local name=$1 sby=${2%%:*} task="" work rc
  [[ $2 == *:* ]] && task=${2#*:}
  work="$out/$name/${sby%.sby}"
  echo "[formal] $name: running $2"
  timeout "$limit" sby -f -j "$jobs" --prefix "$work" "$FORMAL/$sby" $task > "$work.log" 2>&1
  rc=$?
  grep -h "DONE" "$work.log" | sed "s/^/[formal]   /"
  if [ $rc -eq 124 ]; then
    echo "[formal]   time-out after $limit s"
  fi
  if ! grep -q "DONE" "$work.log"; then
    echo "[formal]   no result line in $work.log"
    rc=1
  fi
  return $rc
}

# Show that a step check fails on a mutant that the bench kills, and that the
# crossing proof fails with resets held for one edge.
if [ "${1:-}" = "--faults" ]; then
  prepare faults faults/ingest_position_count.patch || exit 1
  if run_sby faults ingest_walk_beyond.sby; then
    fail "the step check passed a mutant that changes the ports"
  elif grep -q "DONE (FAIL" "$out/faults/ingest_walk_beyond.log"; then
    echo "[formal] faults: the step check fails on faults/ingest_position_count.patch, as it must"
  else
    fail "the step check did not run to a verdict on the fault"
  fi
  if run_sby faults crossing_release.sby:short_reset; then
    fail "the crossing proof passed with resets held for one edge"
  elif grep -q "DONE (FAIL" "$out/faults/crossing_release.log"; then
    echo "[formal] faults: the crossing proof fails with resets held for one edge, as it must"
  else
    fail "the crossing proof did not run to a verdict with short resets"
  fi
  [ $failures -eq 0 ] && echo "[formal] PASS" || echo "[formal] FAIL"
  exit $((failures > 0))
fi

# run the chosen proofs, all by default
names=("$@")
[ ${#names[@]} -eq 0 ] && names=("${order[@]}")

for name in "${names[@]}"; do
  if [ -z "${checks[$name]+set}" ]; then
    fail "unknown proof $name"
    continue
  fi
  prepare "$name" "${patches[$name]}" || continue
  for sby in ${checks[$name]}; do
    if run_sby "$name" "$sby"; then
      echo "[formal] $name: $sby PASS"
    else
      fail "$name: $sby"
    fi
  done
done

if [ $failures -eq 0 ]; then
  echo "[formal] PASS: ${#names[@]} proof(s)"
else
  echo "[formal] FAIL: $failures check(s) failed"
fi
exit $((failures > 0))
