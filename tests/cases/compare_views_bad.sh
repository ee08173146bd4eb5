#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

views=${1:-build/ocm_bank/views}
pin=rsp_entry_error
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for view in ocm_bank.lef ocm_bank_slow.lib ocm_bank_fast.lib ocm_bank_typical.lib; do
  [ -s "$views/$view" ] || { echo "compare_views_bad: $views/$view is missing"; exit 1; }
done

# BAD COPY
# The pin's shapes move 0.192 um up the edge, and nothing else changes.
mkdir "$work/moved"
cp "$views"/*.lib "$work/moved/"
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" { $3 += 0.192; $5 += 0.192; $0 = "        " $0; moved++ }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
  END { if (!moved) exit 1 }
' "$views/ocm_bank.lef" > "$work/moved/ocm_bank.lef" || { echo "compare_views_bad: no shape of $pin found"; exit 1; }

# CHECKS
# The set passes against itself, and the copy must fail with the pin named.
if ! python3 scripts/compare_views.py "$views" "$views" > "$work/same.txt" 2>&1; then
  cat "$work/same.txt"
  echo "compare_views_bad: the views differ from themselves"
  exit 1
fi
if python3 scripts/compare_views.py "$views" "$work/moved" > "$work/run.txt" 2>&1; then
  cat "$work/run.txt"
  echo "compare_views_bad: the script passed a LEF with $pin moved"
  exit 1
fi
cat "$work/run.txt"
grep -q "^pin .*LEF $pin shapes differ" "$work/run.txt" || { echo "compare_views_bad: $pin not named"; exit 1; }
grep -q "^compare_views: 1 pin, 0 outline, 0 arc, 0 obstruction and 0 value differences" "$work/run.txt" ||
  { echo "compare_views_bad: other differences reported"; exit 1; }
echo "compare_views_bad: passed"
