#!/bin/sh
# Build and run a level's testbench: tb/run_bench.sh LEVEL [RUN]
set -u

level=${1:-}
only=${2:-}
case "$level" in
    zc_slice|slice)
        level=zc_slice
        period=0.709
        ;;
    zc_top|top)
        level=zc_top
        period=10
        ;;
    *)
        echo "usage: tb/run_bench.sh zc_slice|zc_top [RUN]" >&2
        exit 2
        ;;
esac

cd "$(dirname "$0")/.." || exit 2
root=$(pwd)
build=build/bench/$level
mkdir -p "$build"

# Design files and runs come from the design description
design=designs/$level.json
if [ ! -f "$design" ]; then
    echo "missing $design" >&2
    exit 2
fi
# The PLL's black box gives way to its model
rtl=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("views/")))' "$design")

bench_runs() {
    python3 - "$design" "$level" <<'EOF'
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
runs = bench.get("plusargs")
if not runs:
    slice_runs = ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=raw +seed=3",
                  "+test=r1+r2 +seed=4", "+test=latency +seed=5", "+test=late_writes +seed=6",
                  "+test=held_read +seed=7", "+test=model +seed=11", "+test=reset +seed=8",
                  "+test=random_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
                  "+test=sweep_reuse+flush+packet_behind_fills +seed=10"]
    top_runs = ["+test=workload", "+test=traffic +seed=1", "+test=ctrl_refused +seed=2", "+test=lock_loss +seed=3",
                "+test=ref_reset +seed=4", "+test=core_reset +seed=5",
                "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
                "+test=port_order +seed=7", "+test=lock_status +seed=8",
                "+test=reset_minimum +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
                "+test=reset_crossings +seed=8", "+test=reset_together +seed=9"]
    runs = slice_runs if sys.argv[2] == "zc_slice" else top_runs
for run in runs:
    print(run)
EOF
}

# Simulation models of the macros and cells, the PLL's hooks first
models="models/fakeram7_64x256.v models/fakeram_256x64.v models/ICGx1_ASAP7_75t_R.v"
bench="tb/zc_bench_pkg.sv tb/zc_rop_agent.sv"
if [ "$level" = zc_slice ]; then
    bench="$bench tb/zc_l2_model.sv tb/zc_slice_tb.sv"
else
    models="models/zc_pll_env.sv $models models/zc_pll_model.v models/AO22x2_ASAP7_75t_R.v models/INVx1_ASAP7_75t_R.v"
    bench="$bench tb/zc_l2_port.sv tb/zc_top_tb.sv"
fi

# Build the testbench
echo "building $level testbench in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
    --x-initial unique --x-assign unique -O1 --output-split 20000 -j 4 \
    --top-module "${level}_tb" --Mdir "$build/obj" -o bench \
    $models $rtl $bench > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

# Run each plusargs set
failed=0
total=0
bench_runs > "$build/runs.txt"
while read -r run; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    case "$run" in
        *"$only"*) ;;
        *) continue ;;
    esac
    log="$build/run.$(echo "$name" | tr '=,+' '-__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^$' | tail -n 1)
    grep '^FIGURE ' "$log"
    if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=$((failed + 1))
        echo "FAIL $name ($(printf '%.1f' "$seconds") s): $(grep -m 1 -E 'ERROR|watchdog' "$log")"
        echo "     see $log"
    else
        echo "pass $name ($(printf '%.1f' "$seconds") s)"
    fi
    total=$(echo "$total + $seconds" | bc)
done < "$build/runs.txt"

echo "$level: $failed failed, $(printf '%.1f' "$total") s of runs"
[ "$failed" -eq 0 ]
