#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
cases=0

# TINY TOP
# Two routing layers, one partition that blocks M2, a 4 x 4 gcell grid and
# three nets.
cat > "$work/tech.lef" << 'EOF'
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
END M2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
END M3
END LIBRARY
EOF
cat > "$work/block.lef" << 'EOF'
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 1 BY 1 ;
  OBS
    LAYER M2 ;
      RECT 0 0 1 1 ;
  END
END block
END LIBRARY
EOF
cat > "$work/top.def" << 'EOF'
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
TRACKS Y 50 DO 40 STEP 100 LAYER M2 ;
TRACKS X 50 DO 40 STEP 100 LAYER M3 ;
GCELLGRID X 0 DO 5 STEP 1000 ;
GCELLGRID Y 0 DO 5 STEP 1000 ;
COMPONENTS 1 ;
- u_bank0 block + FIXED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
EOF
cat > "$work/route.guide" << 'EOF'
net_a
(
0 0 3000 1000 M2
2000 0 3000 4000 M3
)
net_b
(
0 1000 4000 2000 M2
)
net_c
(
1000 0 2000 3000 M3
)
EOF

run() {
  python3 scripts/congestion_map.py "$1" --def "$work/top.def" --lef "$work/tech.lef" --lef "$work/block.lef" \
    --layers M2,M3 --title "bad input" --height 200 --output "$work/map.png"
}

# GOOD COPY
# The tiny top must pass, so that the bad copies fail for their damage alone.
if ! run "$work/route.guide" > "$work/good.txt" 2>&1; then
  echo "FAIL good: the tiny top fails"
  cat "$work/good.txt"
  failures=$((failures + 1))
elif [ ! -s "$work/map.png" ]; then
  echo "FAIL good: no picture"
  failures=$((failures + 1))
else
  echo "ok   good: $(grep '^M2 ' "$work/good.txt")"
fi

# Each bad copy must fail with the given message and leave no picture.
#   expect NAME MESSAGE GUIDE
expect() {
  cases=$((cases + 1))
  rm -f "$work/map.png"
  if run "$3" > "$work/$1.txt" 2>&1; then
    echo "FAIL $1: passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$2" "$work/$1.txt"; then
    echo "FAIL $1: failed without '$2'"
    tail -5 "$work/$1.txt"
    failures=$((failures + 1))
  elif [ -e "$work/map.png" ]; then
    echo "FAIL $1: a picture was written"
    failures=$((failures + 1))
  else
    echo "ok   $1: $(grep -m 1 -- "$2" "$work/$1.txt")"
  fi
}

# BAD COPIES
sed 's/^0 1000 4000 2000 M2$/0 1000 4000 M2/' "$work/route.guide" > "$work/short_line.guide"
expect short_line "cannot read guide line" "$work/short_line.guide"

sed 's/^1000 0 2000 3000 M3$/1000 0 2000 3000 M9/' "$work/route.guide" > "$work/unknown_layer.guide"
expect unknown_layer "unknown layer M9" "$work/unknown_layer.guide"

head -n 12 "$work/route.guide" > "$work/cut.guide"
expect cut "ends inside the guides of net net_c" "$work/cut.guide"

: > "$work/empty.guide"
expect empty "no guides" "$work/empty.guide"

expect missing "no such file" "$work/absent.guide"

echo "congestion_map_bad: $cases bad copies, $failures failures"
[ $failures -eq 0 ]
