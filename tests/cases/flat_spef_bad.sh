#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

signoff=${1:-build/signoff}
spef=$signoff/ocm_bank/parasitics/SS.spef
net='read_pair\[0\]'
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f $spef ] || { echo "flat_spef_bad: $spef is missing"; exit 1; }

# BAD COPIES
# One net of the partition taken out, the same net added again under a name that the netlist lacks, and an
# unchanged copy dated before the netlist.
awk -v net="$net" '
  $1 ~ /^\*[0-9]+$/ && $2 == net && !id { id = $1 }
  $1 == "*D_NET" && $2 == id { skip = 1; removed = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
  END { if (!removed) exit 1 }
' $spef > "$work/removed.spef" || { echo "flat_spef_bad: $net not found in $spef"; exit 1; }

awk -v net="$net" '
  $1 ~ /^\*[0-9]+$/ && $2 == net && !id { id = $1; print; print "*999999 read_pair_spare"; next }
  $1 == "*D_NET" && $2 == id { copy = 1; block = "*D_NET *999999 " $3 }
  copy && $1 != "*D_NET" { line = $0; gsub("\\" id ":", "*999999:", line); block = block "\n" line }
  { print }
  copy && $1 == "*END" { print ""; print block; copy = 0; added = 1 }
  END { if (!added) exit 1 }
' $spef > "$work/extra.spef" || { echo "flat_spef_bad: $net not found in $spef"; exit 1; }

cp $spef "$work/old.spef"
touch -d 2000-01-01 "$work/old.spef"

# RUNS
# Each bad input must fail the slow session's flat timing with its own message.
expect_failure() {
  case=$1
  message=$2
  shift 2
  if make --no-print-directory -f tools/flow.mk LEVEL=ocm THREADS=3 flat-timing FLAT_CORNERS=slow \
      FLAT_DIR="$work/$case" "$@" > "$work/$case.txt" 2>&1; then
    cat "$work/$case.txt"
    echo "flat_spef_bad: $case passed"
    exit 1
  fi
  grep -e '^flat-timing: ' -e '^unannotated ' -e '^Error' -e 'STA-1650' -e '\*\*\* ' "$work/$case.txt" || true
  grep -q "$message" "$work/$case.txt" || { echo "flat_spef_bad: $case failed without '$message'"; exit 1; }
}

expect_failure removed '^flat-timing: the slow session failed' FLAT_BLOCK_SPEF_slow="$work/removed.spef"
grep -q '^annotation 4 nets without parasitics' "$work/removed/flat_slow.txt" || {
  echo "flat_spef_bad: the removed net is not counted once for each copy"; exit 1; }
for copy in u_bank0 u_bank1 u_bank2 u_bank3; do
  grep -q "^unannotated net $copy/read_pair\[0\]$" "$work/removed.txt" || {
    echo "flat_spef_bad: $copy/read_pair[0] not reported"; exit 1; }
done

expect_failure extra '^flat-timing: 4 nets of the parasitics are not in the netlists' \
  FLAT_BLOCK_SPEF_slow="$work/extra.spef"
expect_failure old "^flat-timing: $work/old.spef is older than" FLAT_BLOCK_SPEF_slow="$work/old.spef"
expect_failure missing "^flat-timing: $work/none/ocm/parasitics/SS.spef is missing" FLAT_SIGNOFF_DIR="$work/none"
expect_failure basis "FLAT_PARASITICS is 'extracted', use signoff or flow" FLAT_PARASITICS=extracted
echo "flat_spef_bad: passed"
