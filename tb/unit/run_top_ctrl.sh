#!/usr/bin/env bash
# Top control units testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top/unit
mkdir -p "$build"

echo "[top-ctrl] building in $build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module zc_top_ctrl_tb \
    -Mdir "$build/obj" \
    "$root"/models/zc_pll_env.sv "$root"/models/zc_pll_model.v \
    "$root"/rtl/zc_sync.v "$root"/rtl/zc_reset_sync.v "$root"/rtl/zc_scan_mux.v \
    "$root"/models/INVx1_ASAP7_75t_R.v "$root"/models/AO22x2_ASAP7_75t_R.v \
    "$root"/rtl/zc_cfg.v "$root"/rtl/zc_pll_ctrl.v \
    "$root"/tb/unit/zc_top_ctrl_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    exit 1
}

echo "[top-ctrl] running"
"$build/obj/Vzc_top_ctrl_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
