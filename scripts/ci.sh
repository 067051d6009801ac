#!/usr/bin/env bash
# The checks of every landing. The flow through placement is the longest
# part, so everything else runs beside it: the bench with its coverage and
# mutants on seven cores, the flow on eight threads, and the short checks
# in between.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# each stage logs to build/ci/NAME.log and reports its time
report() {
  local name=$1 status=$2 start=$3
  local minutes
  minutes=$(awk -v s=$((SECONDS - start)) 'BEGIN { printf "%.1f", s / 60 }')
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed ($minutes min)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED ($minutes min), last lines of build/ci/$name.log:"
    tail -n 40 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

stage() {
  local name=$1 start=$SECONDS
  shift
  "$@" > build/ci/$name.log 2>&1
  report $name $? $start
}

# A stage in the background keeps its own end time, so that its report gives
# its own length and not the wait for it.
background() {
  local name=$1
  shift
  (
    "$@" > build/ci/$name.log 2>&1
    status=$?
    echo $SECONDS > build/ci/$name.end
    exit $status
  ) &
  eval "${name//-/_}_job=$!"
}

finish() {
  local name=$1 start=$2 job status
  job=$(eval echo "\$${name//-/_}_job")
  wait $job
  status=$?
  report $name $status $((start + SECONDS - $(cat build/ci/$name.end 2> /dev/null || echo $SECONDS)))
}

# the stack set-up, which the flow and sign-off's corners read
stage platform make platform

parallel_start=$SECONDS
background function signoff run signoff/quena_rcs.toml --only lock,design,bench,coverage,mutants -j 7 \
  --out build/signoff/ci-function
# The flow's metric reports judge nothing here and take about a fifth of
# the placement's time, so they are left out.
background flow make place NUM_CORES=8 SKIP_REPORT_METRICS=1

# model, and the grant spacing that two shaper flags rely on
stage model make model-test
stage grant-spacing make grant-spacing

finish flow $parallel_start

# checks of the placed database
start=$SECONDS
background floorplan-check make check-floorplan check-floorplan-cases
background early signoff run signoff/quena_rcs.toml --early build/flow/results/asap7/quena_rcs/base/3_place.odb \
  --out build/signoff/ci-early
finish floorplan-check $start
finish early $start

finish function $parallel_start

echo "$passed passed, $failed failed in $(awk -v s=$SECONDS 'BEGIN { printf "%.1f", s / 60 }') min"
[ "$failed" -eq 0 ]
