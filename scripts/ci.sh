#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Each step runs to its end, and a failing step never stops the others.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes only on its own verdict line.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && tail -1 "$log.run" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step model-selftest  tests/model/run.sh
step unit-tests      make --no-print-directory unit-tests
step top-function    signoff_step "$out/top-function" signoff/arvika_ec.toml \
                     --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/top-function"
step tile-function   signoff_step "$out/tile-function" signoff/ec_tile.toml \
                     --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/tile-function"

# ----------------------------------------------------------------------------
# Function of the ECO, on the patched copy of the sources
# ----------------------------------------------------------------------------
step eco-sources         make --no-print-directory eco-sources
step eco-unit-tests      make --no-print-directory eco-unit-tests
step eco-model-selftest  make --no-print-directory eco-model-selftest
step eco-top-function    signoff_step "$out/eco-top-function" signoff/arvika_ec_eco.toml \
                         --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/eco-top-function"
step eco-tile-function   signoff_step "$out/eco-tile-function" signoff/ec_tile_eco.toml \
                         --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/eco-tile-function"

# ----------------------------------------------------------------------------
# Tile flow through global placement, checks and equivalence
# ----------------------------------------------------------------------------
step tile-flow       make --no-print-directory ci-flow
step tile-early      signoff_step "$out/tile-early" signoff/ec_tile.toml \
                     --early build/ec_tile/4_place_global.def --out "$out/tile-early"

# ----------------------------------------------------------------------------
# Sequential libraries of the own timing checks
# ----------------------------------------------------------------------------
step gate-libraries  make --no-print-directory gate-libraries

# ----------------------------------------------------------------------------
# Top constraints on its synthesized netlist
# ----------------------------------------------------------------------------
step top-synth       make --no-print-directory top-synth
step top-early       signoff_step "$out/top-early" signoff/arvika_ec.toml \
                     --early build/arvika_ec/synth.v --out "$out/top-early"

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
