#!/bin/sh
set -u

name=$1
model=$2
expect=$3
shift 3

out=${BUILD:-../build/model}
mkdir -p "$out" || exit 1
command -v rumur > /dev/null || { echo "$name: FAIL (rumur not installed)"; exit 1; }
[ -f "$model" ] || { echo "$name: FAIL (no $model)"; exit 1; }

# VARIANT
cp "$model" "$out/$name.m"
deadlock=stuttering
threads=8
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if [ "$key" = THREADS ]; then
    threads=$value
    continue
  fi
  if [ "$key" = DEADLOCK ]; then
    deadlock=$value
    continue
  fi
  grep -q "^  $key: " "$out/$name.m" || { echo "$name: FAIL (no constant $key)"; exit 1; }
  sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$out/$name.m"
  grep -q "^  $key: $value;" "$out/$name.m" || { echo "$name: FAIL (cannot set $key)"; exit 1; }
done

# TRANSLATE AND BUILD
rumur --threads "$threads" --deadlock-detection "$deadlock" --counterexample-trace full \
  --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
  || { echo "$name: FAIL (rumur)"; tail -5 "$out/$name.rumur.log"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
  || { echo "$name: FAIL (cc)"; exit 1; }

# CHECK
# The third argument is "pass" or the text of the error the checker must find.
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after $seconds s)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS ($states, $seconds s)"
    exit 0
  fi
  echo "$name: FAIL ($states, $seconds s)"
  grep -A2 'error trace for' "$out/$name.log" | sed -n 3p
  exit 1
fi
if [ $status -ne 0 ] && grep -A2 'error trace for' "$out/$name.log" | grep -qF "$expect"; then
  echo "$name: counterexample as expected ($states, $seconds s, trace in $out/$name.log)"
  exit 0
fi
echo "$name: FAIL (expected the error \"$expect\")"
exit 1
