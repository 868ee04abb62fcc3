#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results=$out/results
: > "$results"

# The two products run side by side, each with half of the jobs for its
# sign-off runs. Their layout steps keep to their own CPU lists.
jobs=${CI_JOBS:-14}
release_jobs=$(((jobs + 1) / 2))
derivative_jobs=$((jobs / 2))

# Each step runs to its end, and a failing step never stops the others.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$results"
    echo "   pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$results"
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

# ============================================================================
# Released block, release 1.2
# ============================================================================

release_steps() {
  local jobs=$release_jobs

  # --------------------------------------------------------------------------
  # Function
  # --------------------------------------------------------------------------
  step model-selftest  tests/model/run.sh
  step unit-tests      make --no-print-directory unit-tests
  step top-function    signoff_step "$out/top-function" signoff/arvika_ec.toml \
                       --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/top-function"
  step tile-function   signoff_step "$out/tile-function" signoff/ec_tile.toml \
                       --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/tile-function"

  # --------------------------------------------------------------------------
  # Function of the ECO, on the patched copy of the sources
  # --------------------------------------------------------------------------
  step eco-sources         make --no-print-directory eco-sources
  step eco-unit-tests      make --no-print-directory eco-unit-tests
  step eco-model-selftest  make --no-print-directory eco-model-selftest
  step eco-top-function    signoff_step "$out/eco-top-function" signoff/arvika_ec_eco.toml \
                           --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/eco-top-function"
  step eco-tile-function   signoff_step "$out/eco-tile-function" signoff/ec_tile_eco.toml \
                           --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/eco-tile-function"

  # --------------------------------------------------------------------------
  # Tile flow through global placement, checks and equivalence
  # --------------------------------------------------------------------------
  step tile-flow       make --no-print-directory ci-flow
  step tile-early      signoff_step "$out/tile-early" signoff/ec_tile.toml \
                       --early build/ec_tile/4_place_global.def --out "$out/tile-early"

  # --------------------------------------------------------------------------
  # Sequential libraries of the own timing checks
  # --------------------------------------------------------------------------
  step gate-libraries  make --no-print-directory gate-libraries

  # --------------------------------------------------------------------------
  # Top constraints on its synthesized netlist
  # --------------------------------------------------------------------------
  step top-synth       make --no-print-directory top-synth
  step top-early       signoff_step "$out/top-early" signoff/arvika_ec.toml \
                       --early build/arvika_ec/synth.v --out "$out/top-early"
}

# ============================================================================
# Four-tap derivative, release 1.3
# ============================================================================

derivative_steps() {
  local jobs=$derivative_jobs

  # --------------------------------------------------------------------------
  # Function, on the patched copy of the sources
  # --------------------------------------------------------------------------
  step t4-sources         make --no-print-directory t4-sources
  step t4-unit-tests      make --no-print-directory t4-unit-tests
  step t4-model-selftest  make --no-print-directory t4-model-selftest
  step t4-top-function    signoff_step "$out/t4-top-function" signoff/arvika_ec_t4.toml \
                          --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/t4-top-function"
  step t4-tile-function   signoff_step "$out/t4-tile-function" signoff/ec_tile_t4.toml \
                          --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/t4-tile-function"

  # --------------------------------------------------------------------------
  # Tile flow through global placement, checks and equivalence
  # --------------------------------------------------------------------------
  step t4-tile-flow       make --no-print-directory t4-tile-ci
  step t4-tile-early      signoff_step "$out/t4-tile-early" signoff/ec_tile_t4.toml \
                          --early build/t4/ec_tile_t4/4_place_global.def --out "$out/t4-tile-early"
}

# ============================================================================
# Both products side by side
# ============================================================================

# CI_PRODUCTS picks the groups to run, both of them by default.
products=${CI_PRODUCTS:-release derivative}
start=$SECONDS
declare -A pids
for product in $products; do
  "${product}_steps" > "$out/$product.steps" 2>&1 &
  pids[$product]=$!
done

# A group that ends on its own failure, not on a step's, fails too.
for product in $products; do
  wait "${pids[$product]}" || echo "FAIL $product-group $((SECONDS - start))" >> "$results"
done

for product in $products; do
  echo "== $product"
  cat "$out/$product.steps"
  echo
done

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "step times (s):"
awk '{ printf "   %-20s %5d  %s\n", $2, $3, $1 }' "$results"
echo "ci time: $((SECONDS - start)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(awk '$1 == "FAIL" { printf "%s ", $2 }' "$results")"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
