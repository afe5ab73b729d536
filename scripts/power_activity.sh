#!/bin/bash
# ----------------------------------------------------------------------------
# power_activity.sh  Workload activity of the RTL for the power estimate
# ----------------------------------------------------------------------------
# Usage, from the repository root:
#   scripts/power_activity.sh build BENCH_DIR
#   scripts/power_activity.sh run PERIOD_NS BENCH_DIR OUT_DIR

set -euo pipefail
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Bench build
# The kit's cell and SRAM models stand in for the instantiated clock gate and
# macros, as in the other Verilator runs of the bench. Arrays and vectors are
# traced whole, since the default limits drop wide registers without a word.
# The level's ring macro (WINDOW_MASTER) and defines (RTL_DEFINES) come from
# flow/levels/LEVEL.tcl through the Makefile; jota_erb's are the default.
build() {
    local bench=$1
    local window=${WINDOW_MASTER:-RM_IHPSG13_2P_512x32_c2_bm_bist}
    local define
    local defines=""
    for define in ${RTL_DEFINES:-}; do defines="$defines +define+$define"; done
    local models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/$window.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    local options="--binary --timing -j ${ACTIVITY_THREADS:-4} --trace --trace-max-array 65536 --trace-max-width 65536
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY
        +define+FUNCTIONAL$defines --timescale 1ns/1ps --x-initial unique --x-assign unique"
    rm -rf "$bench"
    mkdir -p "$bench"
    if ! verilator $options -Mdir "$bench" --top-module jota_erb_tb $models -f tb/files.f \
        scripts/power_trace.sv > "$bench.build.log" 2>&1; then
        echo "power_activity: FAIL bench build, see $bench.build.log"
        exit 1
    fi
}

# Workload run
# The sign-off's run: bench seed 1, simulator seed 1, the grade's core
# period. The trace is large and is removed once it is read.
run() {
    local period=$1 bench=$2 out=$3
    case $period in
        *[!0-9.]* | . | "") echo "power_activity: FAIL not a period in ns: $period"; exit 1 ;;
    esac
    if [ ! -x "$bench/Vjota_erb_tb" ]; then
        echo "power_activity: FAIL no bench in $bench"
        exit 1
    fi
    mkdir -p "$out"
    rm -f "$out/workload.vcd" "$out/run.log" "$out/activity.tsv"
    "$bench/Vjota_erb_tb" +verilator+seed+1 +test=workload +period_ns="$period" \
        +power_trace="$out/workload.vcd" > "$out/run.log" 2>&1 || true
    if ! tail -n 8 "$out/run.log" | grep -q "^BENCH PASS"; then
        echo "power_activity: FAIL workload run, see $out/run.log"
        exit 1
    fi
    python3 scripts/power_activity.py "$out/workload.vcd" "$out/run.log" "$out/activity.tsv.new"
    mv "$out/activity.tsv.new" "$out/activity.tsv"
    rm -f "$out/workload.vcd"
}

case ${1:-} in
    build) build "${2:?bench folder}" ;;
    run)   run "${2:?core period in ns}" "${3:?bench folder}" "${4:?output folder}" ;;
    *)     echo "usage: $0 build BENCH_DIR | run PERIOD_NS BENCH_DIR OUT_DIR"; exit 1 ;;
esac
