#!/bin/sh
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
# The record check compares this build's figures with runs/signoff.csv, unless
# RECORD=1 asks to write them there instead.
case ${RECORD:-0} in
  0) record="" ;;
  1) record="--record" ;;
  *) echo "RECORD is '$RECORD', use 0 or 1"; exit 2 ;;
esac
signoff_cores=${SIGNOFF_CORES:-12}
logs=build/signoff_logs
start=$(date +%s)

# Each step leaves its result in a file of its own, so that steps can run side by side.
step() {
  name=$1
  shift
  echo "== $name started ($(( $(date +%s) - start )) s)"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$logs/$name.result"
    echo "== $name passed ($(( $(date +%s) - start )) s)"
    tail -3 "$logs/$name.log"
  else
    echo fail > "$logs/$name.result"
    echo "== $name FAILED ($(( $(date +%s) - start )) s)"
    tail -25 "$logs/$name.log"
  fi
}

rm -rf $logs
mkdir -p $logs
steps=""

# PARTITION
# The partition's sign-off runs while the top is built on its views.
steps="$steps flow_ocm_bank"
# The flow builds the layouts and the partition's views, on which the top is built; an ECO on each routed level then
# adds its spare cells.
step flow_ocm_bank sh -c "make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank THREADS=$threads final views && \
  make --no-print-directory -f tools/partition_eco.mk THREADS=$threads spares eco-views"
steps="$steps signoff_ocm_bank flow_ocm"
step signoff_ocm_bank signoff run signoff/ocm_bank.toml $record -j $threads --out build/signoff/ocm_bank &
partition_signoff=$!

# TOP
# The top's power and IR checks read the partition's sign-off report, so its sign-off waits for that run.
step flow_ocm sh -c "make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=$threads final && \
  make --no-print-directory -f tools/top_spares.mk THREADS=$threads spares"
wait $partition_signoff
steps="$steps signoff_ocm"
step signoff_ocm signoff run signoff/ocm.toml $record -j $signoff_cores --out build/signoff/ocm &

# OWN CHECKS
steps="$steps unit xprop scan_sim floorplan_check barred_cells_bad_case views_compare compare_views_bad_case"
step unit make --no-print-directory unit
step xprop make --no-print-directory xprop
step scan_sim make --no-print-directory scan-sim
step floorplan_check make --no-print-directory floorplan-check
step barred_cells_bad_case sh tests/cases/barred_cells_bad.sh
# The partition's views after its spares, against those of the routed partition: a pin or arc that differs fails.
step views_compare python3 scripts/compare_views.py build/ocm_bank/views build/ocm_bank/eco_views
step compare_views_bad_case sh tests/cases/compare_views_bad.sh
wait

# Flat timing and the targets read the sign-off's parasitics and reports.
steps="$steps flat_timing flat_spef_bad_case flat_top_mean_bad_case flat_derate_bad_case targets targets_top_bad_case"
step flat_timing make --no-print-directory flat-timing
step flat_spef_bad_case sh tests/cases/flat_spef_bad.sh
step flat_top_mean_bad_case sh tests/cases/flat_top_mean_bad.sh
step flat_derate_bad_case sh tests/cases/flat_derate_bad.sh
step targets python3 scripts/check_targets.py
# The top's cells, area and own power: copies of its report with release 1.3's figures, or one figure past its limit,
# must fail the target check.
step targets_top_bad_case sh tests/cases/targets_top_bad.sh

passed=0
failed=0
failures=""
for name in $steps; do
  if [ "$(cat $logs/$name.result 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "== done in $(( $(date +%s) - start )) s"
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
