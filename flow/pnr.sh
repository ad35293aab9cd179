#!/bin/sh
# Place and route on several seeds

set -eu

# Take the grade, the netlist, the output folder and the seeds, committed first
grade=$1
netlist=$2
out=$3
shift 3
committed=$1

case "$grade" in
  7|8) ;;
  *) echo "pnr: grade must be 7 or 8, got $grade" >&2; exit 1 ;;
esac

# Fix the binding table's block RAMs to their rows, as in its out-of-context run
mkdir -p "$out"
python3 tests/engine/place_table_ebr.py --others-free "$netlist" --output "$out/floorplanned.json"
netlist=$out/floorplanned.json

# Start one process per seed, because nextpnr places and routes on one core
for seed in "$@"; do
  mkdir -p "$out/seed$seed"
  picture=
  if [ "$seed" = "$committed" ]; then
    picture="--placed-svg $out/seed$seed/placed.svg"
  fi
  echo "pnr: grade $grade seed $seed started"
  nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" \
    --json "$netlist" --lpf constraints/cgnat.lpf \
    --placer static --seed "$seed" $picture \
    --report "$out/seed$seed/report.json" \
    --textcfg "$out/seed$seed/cgnat.config" \
    --log "$out/seed$seed/nextpnr.log" --quiet \
    > /dev/null 2>&1 &
  echo $! > "$out/seed$seed/pid"
done

# Collect the exit status of every run
for seed in "$@"; do
  if wait "$(cat "$out/seed$seed/pid")"; then
    status=0
  else
    status=$?
  fi
  echo "$status" > "$out/seed$seed/status"
  echo "pnr: grade $grade seed $seed exit $status"
done

# Draw the placement of the committed seed
if [ -f "$out/seed$committed/placed.svg" ]; then
  python3 scripts/placement_png.py "$out/seed$committed/placed.svg" "$out/placement.png" ||
    echo "pnr: no placement picture of seed $committed"
else
  echo "pnr: committed seed $committed left no placement to draw"
fi

# Pack the committed seed
if [ "$(cat "$out/seed$committed/status")" = 0 ]; then
  ecppack --compress "$out/seed$committed/cgnat.config" "$out/cgnat.bit"
  echo "pnr: packed seed $committed into $out/cgnat.bit"
else
  echo "pnr: committed seed $committed failed, nothing packed"
fi
