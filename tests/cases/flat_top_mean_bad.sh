#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

sdc=constraints/ocm_func.sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD COPIES
# The flat timing counts the port budgets from the top's own registers by a line that it adds after the SDC's
# 'source .../sdc.tcl'. An SDC without that line, and one whose helper lacks the procs that the line changes, must
# fail the session instead of counting from every register or from the clock's edge.
grep -v '^source .*/sdc\.tcl$' $sdc > "$work/unsourced.sdc"
mkdir "$work/helper"
echo 'proc at_mean_arrival {clock} { list -clock $clock }' > "$work/helper/sdc.tcl"
sed "s|^source .*/sdc\.tcl$|source $work/helper/sdc.tcl|" $sdc > "$work/bare.sdc"
for copy in unsourced bare; do
  ! cmp -s $sdc "$work/$copy.sdc" || { echo "flat_top_mean_bad: no helper line in $sdc"; exit 1; }
done

# RUNS
# Each bad input must fail the slow session's flat timing with its own message.
expect_failure() {
  case=$1
  message=$2
  shift 2
  if make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=4 flat-timing FLAT_CORNERS=slow \
      FLAT_DIR="$work/$case" "$@" > "$work/$case.txt" 2>&1; then
    cat "$work/$case.txt"
    echo "flat_top_mean_bad: $case passed"
    exit 1
  fi
  grep -e '^flat-timing: ' -e '^Error' "$work/$case.txt" || true
  grep -q "$message" "$work/$case.txt" || { echo "flat_top_mean_bad: $case failed without '$message'"; exit 1; }
}

expect_failure unsourced "sources the sign-off's helper sdc.tcl 0 times, expected once" FLAT_SDC="$work/unsourced.sdc"
expect_failure bare "the SDC's helper defines no ::clock_arrival::sinks" FLAT_SDC="$work/bare.sdc"
echo "flat_top_mean_bad: passed"
