#!/usr/bin/env bash
# The checks of every landing. The bench with its mutants and the flow through
# placement run side by side, so each keeps to its own share of the cores.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

stage() {
  local name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 40 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

# model, and the grant spacing that two shaper flags rely on
stage model make model-test
stage grant-spacing make grant-spacing

# the stack set-up, which sign-off's corners read
stage platform make platform

# bench and mutants, beside the flow
signoff run signoff/quena_rcs.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_job=$!

stage flow make place NUM_CORES=8
stage floorplan-check make check-floorplan check-floorplan-cases
stage early signoff run signoff/quena_rcs.toml --early build/flow/results/asap7/quena_rcs/base/3_place.odb \
  --out build/signoff/ci-early

if wait $function_job; then
  echo "ci: function passed"
  passed=$((passed + 1))
else
  echo "ci: function FAILED, last lines of build/ci/function.log:"
  tail -n 40 build/ci/function.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
