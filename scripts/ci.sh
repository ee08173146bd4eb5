#!/bin/sh
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
start=$(date +%s)

step() {
  name=$1
  shift
  echo "== $name ($(( $(date +%s) - start )) s)"
  if "$@" > "build/ci_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci_logs/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -25 "build/ci_logs/$name.log"
    echo "FAILED: $name"
  fi
}

mkdir -p build/ci_logs

# FUNCTION
step bench_ocm_bank signoff run signoff/ocm_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci.ocm_bank
step bench_ocm signoff run signoff/ocm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci.ocm
step unit make --no-print-directory unit
step xprop make --no-print-directory xprop

# PARTITION
# The checks run on the global placement, the floorplan check and the early
# sign-off on the detailed placement, and the top is synthesized on the
# partition's views of the routed database.
step flow_ocm_bank scripts/ci_flow.sh
step place_ocm_bank make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=build/ci/ocm_bank PICTURE=build/ci/ocm_bank_placed.png place views
step floorplan_ocm_bank make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=build/ci/ocm_bank floorplan-check
step floorplan_bad_case sh tests/cases/floorplan_bad.sh build/ci/ocm_bank

# EARLY SIGN-OFF
step early_ocm_bank signoff run signoff/ocm_bank.toml --early build/ci/ocm_bank/ocm_bank_placed.def --out build/signoff/ci.ocm_bank.early
step top_synth make --no-print-directory -f tools/flow.mk LEVEL=ocm BUILD_DIR=build/ci/ocm BANK_VIEWS="$(pwd)/build/ci/ocm_bank/views" synth equiv
step early_ocm signoff run signoff/ocm.toml --early build/ci/ocm/synth/ocm.v --out build/signoff/ci.ocm.early

echo "== done in $(( $(date +%s) - start )) s"
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
