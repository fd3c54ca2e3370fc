#!/usr/bin/env bash
# Switch unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/switch
seed=${SEED:-1}
mkdir -p "$build"

echo "[switch] building in $build"
verilator --binary --timing -j 4 -O2 \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module zc_switch_tb \
    -Mdir "$build/obj" \
    "$root"/rtl/zc_switch.v "$root"/rtl/zc_sw_*.v "$root"/rtl/zc_clock_gate.v \
    "$root"/models/ICGx1_ASAP7_75t_R.v \
    "$root"/tb/unit/zc_switch_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    exit 1
}

echo "[switch] running with seed $seed"
"$build/obj/Vzc_switch_tb" +seed="$seed" | tee "$build/run.log"
