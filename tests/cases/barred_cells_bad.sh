#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/ocm_bank}
final=$build/final/ocm_bank.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

[ -f $final ] || { echo "barred_cells_bad: $final is missing"; exit 1; }

# Each case must fail, with the given message in its output.
#   expect NAME MESSAGE DEF
expect() {
  cases=$((cases + 1))
  if make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=$build barred-check BARRED_DEF="$3" \
      > "$work/$1.txt" 2>&1; then
    echo "FAIL $1: passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$2" "$work/$1.txt"; then
    echo "FAIL $1: failed without '$2'"
    tail -5 "$work/$1.txt"
    failures=$((failures + 1))
  else
    echo "ok   $1: $(grep -m 1 -- "$2" "$work/$1.txt")"
  fi
}
cases=0

# BAD COPIES
# One buffer becomes the delay cell that the list bars, and a copy loses its
# first component line.
awk '!done && $1 == "-" && $3 ~ /^BUFx2_ASAP7_75t_/ { sub(/BUFx2_ASAP7_75t_/, "HB1xp67_ASAP7_75t_"); done = 1 }
     { print }
     END { if (!done) exit 1 }' $final > "$work/delay_cell.def" || { echo "barred_cells_bad: no BUFx2 in $final"; exit 1; }
expect delay_cell "HB1xp67_ASAP7_75t_" "$work/delay_cell.def"

awk '/^COMPONENTS / { inside = 1 } inside && !cut && $1 == "-" { cut = 1; next } { print }' $final > "$work/short.def"
expect short_list "declares" "$work/short.def"

# GOOD COPY
# The final DEF itself passes.
if ! make --no-print-directory -f tools/flow.mk LEVEL=ocm_bank BUILD_DIR=$build barred-check BARRED_DEF=$final \
    > "$work/final.txt" 2>&1; then
  echo "FAIL final: $final fails the check"
  tail -5 "$work/final.txt"
  failures=$((failures + 1))
else
  echo "ok   final: $(tail -1 "$work/final.txt")"
fi

echo "barred_cells_bad: $cases bad copies, $failures failures"
[ $failures -eq 0 ]
