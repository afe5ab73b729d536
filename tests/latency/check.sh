#!/bin/sh
# ----------------------------------------------------------------------------
# check.sh  Bench release-wait count against the parser's decisions
# ----------------------------------------------------------------------------
# Run from the repository root. Builds and logs go to build/latency/.

set -e
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
options="--binary --timing -j ${LATENCY_THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
         -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique"

# Grades: the core period of each level's design description (the first
# clock, core_clk), or PERIOD_NS alone
if [ -n "${PERIOD_NS:-}" ]; then
    periods=$PERIOD_NS
else
    periods=$(python3 -c "
import json
for name in ('design.json', 'design_133.json'):
    clock = json.load(open(name))['clocks'][0]
    assert clock['port'] == 'core_clk', name + ': first clock is not core_clk'
    print(clock['period_ns'])
")
fi
for period in $periods; do
    case $period in
        *[!0-9.]* | . | "") echo "not a period in ns: $period"; exit 1 ;;
    esac
done
test -n "$periods"

rm -rf build/latency
mkdir -p build/latency
verilator $options -Mdir build/latency/obj --top-module jota_erb_tb $models -f tb/files.f \
    tests/latency/probe.sv > build/latency/build.log 2>&1

# The sign-off runs, then more seeds of the runs that release held frames
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
    > build/latency/runs.txt
for seed in ${LATENCY_SEEDS:-}; do
    for test in reorder stress workload; do
        echo "+test=$test +seed=$seed" >> build/latency/runs.txt
    done
done

# The probe's lines need +trace, which only adds printing. Each log opens
# with its plusargs and period, which the comparison prints as its name.
number=0
for period in $periods; do
    while read -r plusargs; do
        number=$((number + 1))
        log=build/latency/run_$number.log
        echo "$plusargs +period_ns=$period" > "$log"
        build/latency/obj/Vjota_erb_tb +verilator+seed+1 $plusargs +trace +period_ns=$period >> "$log" 2>&1 || true
    done < build/latency/runs.txt
done

python3 tests/latency/compare.py $(ls build/latency/run_*.log | sort -V)
