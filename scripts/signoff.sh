#!/bin/sh
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=""
start=$(date +%s)

step() {
  name=$1
  shift
  echo "== $name ($(( $(date +%s) - start )) s)"
  if "$@" > "build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/signoff_logs/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -25 "build/signoff_logs/$name.log"
    echo "FAILED: $name"
  fi
}

mkdir -p build/signoff_logs

# PARTITION
step flow_ocm_bank make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank THREADS=$threads final views
step signoff_ocm_bank signoff run signoff/ocm_bank.toml -j $threads --out build/signoff/ocm_bank

# TOP
step flow_ocm make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=$threads final
step signoff_ocm signoff run signoff/ocm.toml -j $threads --out build/signoff/ocm

# OWN CHECKS
step unit make --no-print-directory unit
step xprop make --no-print-directory xprop
step scan_sim make --no-print-directory scan-sim
step flat_timing make --no-print-directory flat-timing
step flat_spef_bad_case sh tests/cases/flat_spef_bad.sh
step floorplan_check make --no-print-directory floorplan-check
step targets python3 scripts/check_targets.py

echo "== done in $(( $(date +%s) - start )) s"
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
