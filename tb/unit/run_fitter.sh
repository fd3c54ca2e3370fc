#!/bin/sh
# Build and run the plane fitter unit testbench, LANES as the first argument
set -e

cd "$(dirname "$0")/../.."
lanes=${1:-32}
work=build/fitter/lanes$lanes

echo "building the fitter testbench, LANES=$lanes, in $work"
mkdir -p "$work"
verilator --binary --timing -j 4 \
    -Irtl -Imodels \
    -GLANES="$lanes" \
    --top-module zc_fitter_tb \
    --Mdir "$work" \
    -o zc_fitter_tb \
    tb/unit/zc_fitter_tb.sv \
    rtl/zc_fitter.v \
    rtl/zc_fitter_slot.v \
    rtl/zc_lane.v \
    rtl/zc_plane_coef.v \
    rtl/zc_anchor_select.v \
    rtl/zc_tile_register.v \
    rtl/zc_clock_gate.v \
    models/ICGx1_ASAP7_75t_R.v > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "running the fitter testbench"
"$work/zc_fitter_tb" +cases=tests/cases
