#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-12}
passed=0
failed=0
failures=()

# run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step lint scripts/lint.sh
step model python3 tests/model/run.py
step unit_front tests/unit/front/run.sh
step unit_core tests/unit/core/run.sh
step unit_echo tests/unit/echo/run.sh
step unit_host tests/unit/host/run.sh
step signoff_function signoff run signoff/palette_ep.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function
step four_state tests/four_state/run.sh
step antenna_gds make antenna-gds-faults
step stepping_sources make stepping-sources
step stepping_model python3 build/stepping/src/tests/model/run.py
step stepping_unit_host build/stepping/src/tests/unit/host/run.sh
step stepping_function signoff run signoff/palette_ep_a1.toml --only lock,design,bench,coverage -j "$jobs" --out build/signoff/ci_a1_function
step stepping_four_state env FOUR_STATE_DESIGN=eco/stepping.json tests/four_state/run.sh
step flow make flow-ci

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
