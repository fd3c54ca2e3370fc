#!/bin/sh
# Build and run the fill path unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fill"
seed="${1:-1}"
if [ $# -gt 0 ]; then shift; fi
mkdir -p "$build"

echo "fill testbench: building in $build"
verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
    --top-module zc_fill_tb -Mdir "$build/obj" -o zc_fill_tb \
    "$root/tb/unit/zc_fill_tb.sv" \
    "$root/rtl/zc_fill_path.v" \
    "$root/rtl/zc_fill_request.v" \
    "$root/rtl/zc_fill_gather.v" \
    "$root/rtl/zc_fill_staging.v" \
    "$root/rtl/zc_sector_buffer.v" \
    "$root/rtl/zc_decoder.v" \
    "$root/rtl/zc_decoder_unpack.v" \
    "$root/rtl/zc_decoder_sample.v" \
    "$root/rtl/zc_decoder_csa.v" \
    "$root/rtl/zc_sram_64x256.v" \
    "$root/rtl/zc_clock_gate.v" \
    "$root/models/fakeram7_64x256.v" \
    "$root/models/ICGx1_ASAP7_75t_R.v" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Start every register from a random value
echo "fill testbench: running seed $seed"
"$build/obj/zc_fill_tb" +seed="$seed" +cases="$root/tests/cases" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" | tee "$build/run_$seed${1:+_${1#+}}.log"
