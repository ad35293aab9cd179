#!/bin/sh
# Pack, or place and route, one unit alone

set -eu

# Take the step, the grade, the netlist and the output folder
step=$1
grade=$2
netlist=$3
out=$4

case "$grade" in
  7|8) ;;
  *) echo "unit_pnr: grade must be 7 or 8, got $grade" >&2; exit 1 ;;
esac
mkdir -p "$out"

case "$step" in
  pack)
    # The packer alone gives the cell count, because placement moves no logic between cells
    nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" --out-of-context \
      --json "$netlist" --pack-only --log "$out/nextpnr.log" --quiet
    ;;
  route)
    # Set every clock from the Python file, so each clock of a unit gets its own target
    clocks=$5
    seed=$6
    nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" --out-of-context \
      --json "$netlist" --pre-pack "$clocks" \
      --placer static --seed "$seed" \
      --report "$out/report.json" --log "$out/nextpnr.log" --quiet
    ;;
  *)
    echo "unit_pnr: step must be pack or route, got $step" >&2
    exit 1
    ;;
esac
