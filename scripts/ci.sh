#!/bin/sh
set -u
cd "$(dirname "$0")/.."

logs=build/ci_logs
start=$(date +%s)

# A step's result file says running until it ends, so a step that never ended
# counts as failed. Each finished step prints its log tail under a lock,
# because two groups of steps run side by side.
step() {
  name=$1
  shift
  echo "$name" >> $logs/steps
  echo running > $logs/$name.result
  echo "== $name started ($(( $(date +%s) - start )) s)"
  begin=$(date +%s)
  if "$@" > $logs/$name.log 2>&1; then
    result=passed
    lines=3
  else
    result=failed
    lines=25
  fi
  seconds=$(( $(date +%s) - begin ))
  echo "$result $seconds" > $logs/$name.result
  report=$(echo "== $name $result in $seconds s ($(( $(date +%s) - start )) s)"
           tail -$lines $logs/$name.log
           [ $result = passed ] || echo "FAILED: $name")
  flock $logs/steps printf '%s\n' "$report"
}

rm -rf $logs
mkdir -p $logs
: > $logs/steps

# CORES
# CI_CORES is what CI may take, by default the whole machine. The flow group
# takes a quarter of it, at most the flow's default of four threads, and the
# function group the rest.
cores=${CI_CORES:-$(nproc)}
flow_threads=$(( (cores + 4) / 4 ))
[ $flow_threads -le 4 ] || flow_threads=4
function_cores=$(( cores - flow_threads ))
[ $function_cores -ge 1 ] || function_cores=1
echo "== $cores cores: $function_cores for the function group, $flow_threads for the flow group"

# FUNCTION
(
  step bench_ocm_bank signoff run signoff/ocm_bank.toml --only lock,design,bench,coverage,mutants -j $function_cores --out build/signoff/ci.ocm_bank
  step unit make --no-print-directory unit
  step unit_mutants_case sh tests/cases/bench_mutants_bad.sh unit
  # The top-level bench on the bad copies of the top's RTL, those of the error-record clear among them.
  step top_mutants_case sh tests/cases/bench_mutants_bad.sh top
  step xprop make --no-print-directory xprop
  step congestion_map_bad_case sh tests/cases/congestion_map_bad.sh
) &
function_group=$!

# PARTITION
# The checks run on the global placement, the floorplan check and the early
# sign-off on the detailed placement, and the top is synthesized on the
# partition's views of the routed database.
(
  export THREADS=$flow_threads
  step flow_ocm_bank scripts/ci_flow.sh
  step place_ocm_bank make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=build/ci/ocm_bank PICTURE=build/ci/ocm_bank_placed.png place views
  step floorplan_ocm_bank make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=build/ci/ocm_bank floorplan-check
  step floorplan_bad_case sh tests/cases/floorplan_bad.sh build/ci/ocm_bank
  step barred_cells_bad_case sh tests/cases/barred_cells_bad.sh build/ci/ocm_bank

  # EARLY SIGN-OFF
  step early_ocm_bank signoff run signoff/ocm_bank.toml --early build/ci/ocm_bank/ocm_bank_placed.def -j $flow_threads --out build/signoff/ci.ocm_bank.early
  # The top's synthesis, on the partition's views.
  step top_synth make --no-print-directory -f tools/flow.mk LEVEL=ocm BUILD_DIR=build/ci/ocm BANK_VIEWS="$(pwd)/build/ci/ocm_bank/views" synth equiv
  step early_ocm signoff run signoff/ocm.toml --early build/ci/ocm/synth/ocm.v -j $flow_threads --out build/signoff/ci.ocm.early
) &
flow_group=$!

broken=""
wait $function_group || broken="$broken function"
wait $flow_group || broken="$broken flow"

# TOP FUNCTION
# The top's mutants take the longest and scale with cores, so this step runs
# after both groups, on every core.
step bench_ocm signoff run signoff/ocm.toml --only lock,design,bench,coverage,mutants -j $cores --out build/signoff/ci.ocm

# SUMMARY
passed=0
failed=0
failures=""
echo "== done in $(( $(date +%s) - start )) s"
while read -r name; do
  read -r result seconds < $logs/$name.result
  printf '%-24s %-8s %s s\n' "$name" "$result" "${seconds:--}"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done < $logs/steps
if [ -n "$broken" ]; then
  echo "groups that stopped early:$broken"
  failed=$((failed + 1))
fi
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
