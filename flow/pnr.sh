#!/bin/bash
set -euo pipefail

netlist=$1
out=$2
seed=$3
mkdir -p "$out"

# The pre-place script reads its variant from the environment.
export FLOORPLAN=${4:-lanes}
export FLOORPLAN_REPORT=$out/floorplan.txt

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf flow/renderer.lpf \
    --seed "$seed" --placer static \
    --pre-place flow/floorplan.py \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placement.svg" \
    --textcfg "$out/renderer.config" \
    --write "$out/routed.json" \
    --log "$out/nextpnr.log"

ecppack --compress "$out/renderer.config" "$out/renderer.bit"
