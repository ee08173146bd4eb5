#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

views=${1:-build/handoff}
final=${2:-build}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
cases=0

for view in logs/liberty_ocm_bank_slow_func.log lib/ocm_bank_slow_func.lib lib/ocm_bank_slow_shift.lib lib/ocm_bank_fast_func.lib lef/ocm_bank.lef \
            spef/ocm_bank_slow.spef netlist/ocm_bank.v netlist/ocm.v; do
  [ -s $views/$view ] || { echo "handoff_bad: $views/$view is missing, run make handoff first"; exit 1; }
done
[ -s $final/ocm_bank/final/ocm_bank.gds ] || { echo "handoff_bad: $final/ocm_bank/final/ocm_bank.gds is missing"; exit 1; }

# Each case must fail, with the given message in its output.
#   expect NAME MESSAGE TARGET SETTINGS...
expect() {
  name=$1
  message=$2
  shift 2
  cases=$((cases + 1))
  if make --no-print-directory -f tools/handoff.mk "$@" > "$work/$name.txt" 2>&1; then
    echo "FAIL $name: passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$work/$name.txt"; then
    echo "FAIL $name: failed without '$message'"
    tail -5 "$work/$name.txt"
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -m 1 -- "$message" "$work/$name.txt")"
  fi
}

# BAD INPUTS
# A final folder without databases, and one whose partition database is not a database.
expect missing_database "is missing or empty" inputs FINAL_ROOT="$work/none" HANDOFF_DIR="$work/missing"

for level in ocm_bank ocm; do
  mkdir -p "$work/final/$level/final"
  for kind in odb v gds; do
    ln -s "$(pwd)/$final/$level/final/$level.$kind" "$work/final/$level/final/$level.$kind"
  done
done
rm "$work/final/ocm_bank/final/ocm_bank.odb"
echo "not a database" > "$work/final/ocm_bank/final/ocm_bank.odb"
expect failed_session "session spef_ocm_bank_slow failed" spef FINAL_ROOT="$work/final" HANDOFF_DIR="$work/session"

: > "$work/empty.lib"
expect empty_view "is missing or empty" check-views VIEWS="$work/empty.lib"

# A session log with a constraint on a port that does not exist
grep -v '^\[' $views/logs/liberty_ocm_bank_slow_func.log > "$work/session.log"
echo "[WARNING STA-0366] port 'scan_enable' not found. Near it: scan_en." >> "$work/session.log"
expect missing_port "holds errors or constraints on missing objects" check-log LOG="$work/session.log"

# CONSTRAINTS
printf 'create_clock -name clk -period 938 [get_ports clk]\nsource constraints/none.sdc\n' > "$work/unresolved.sdc"
expect unresolved_source "can not be read" check-sdc SDC="$work/unresolved.sdc"

# NETLISTS
cat $views/netlist/ocm_bank.v $views/netlist/ocm_bank.v $views/netlist/ocm.v > "$work/twice.v"
expect module_twice "defines more than once" check-netlist NETLIST="$work/twice.v" HANDOFF_DIR="$work/netlist"
expect partition_missing "does not link" check-netlist NETLIST=$views/netlist/ocm.v HANDOFF_DIR="$work/netlist"

# LAYOUT
expect gds_without_partition "not ocm alone" check-gds GDS=$final/ocm_bank/final/ocm_bank.gds \
  BLOCK_GDS=$final/ocm_bank/final/ocm_bank.gds
expect spef_of_other_level "is not of ocm" check-spef SPEF=$views/spef/ocm_bank_slow.spef DESIGN=ocm
expect lef_pins "FAIL supply pin VDD on M6" check-lef LEF=$views/lef/ocm_bank.lef DESIGN=ocm_bank EDGE=south \
  LAYERS="M8 M9"

# TIMING MODELS
# The shift model given as the functional one, and the corners swapped.
expect scan_arcs_in_func "FAIL functional model times scan_in" check-liberty \
  FUNC_LIB=$views/lib/ocm_bank_slow_shift.lib SHIFT_LIB=$views/lib/ocm_bank_slow_shift.lib
expect fast_not_faster "is not faster than" check-liberty \
  FUNC_LIB=$views/lib/ocm_bank_slow_func.lib SHIFT_LIB=$views/lib/ocm_bank_slow_shift.lib \
  SLOW_LIB=$views/lib/ocm_bank_fast_func.lib FAST_LIB=$views/lib/ocm_bank_slow_func.lib

echo "handoff_bad: $((cases - failures)) of $cases bad inputs refused"
[ $failures -eq 0 ]
