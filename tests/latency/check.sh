#!/bin/sh
# ----------------------------------------------------------------------------
# check.sh  Bench release-wait count against the parser's decisions
# ----------------------------------------------------------------------------
# Run from the repository root, with LEVEL=jota_erb (the default) or
# jota_erb_compact. Builds and logs go to build/latency/ (build/latency-LEVEL/
# at another level).

set -e
# The level's ring macro model and defines (LEVEL, jota_erb by default)
. tests/level.sh
models=$level_models
options="--binary --timing -j ${LATENCY_THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
         -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL$level_defines --timescale 1ns/1ps --x-initial unique --x-assign unique"

# Grades: the core period of each sign-off level's design description (the
# first clock, core_clk), or PERIOD_NS alone
if [ -n "${PERIOD_NS:-}" ]; then
    periods=$PERIOD_NS
else
    periods=$(python3 -c "
import json, sys
for name in sys.argv[1:]:
    clock = json.load(open(name))['clocks'][0]
    assert clock['port'] == 'core_clk', name + ': first clock is not core_clk'
    print(clock['period_ns'])
" $level_designs)
fi
for period in $periods; do
    case $period in
        *[!0-9.]* | . | "") echo "not a period in ns: $period"; exit 1 ;;
    esac
done
test -n "$periods"

rm -rf build/latency$level_suffix
mkdir -p build/latency$level_suffix
verilator $options -Mdir build/latency$level_suffix/obj --top-module jota_erb_tb $models -f tb/files.f \
    tests/latency/probe.sv > build/latency$level_suffix/build.log 2>&1

# The sign-off runs, then more seeds of the runs that release held frames
# (those of the level's first sign-off level's design description)
set -- $level_designs
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$1" \
    > build/latency$level_suffix/runs.txt
for seed in ${LATENCY_SEEDS:-}; do
    for test in reorder stress workload; do
        echo "+test=$test +seed=$seed" >> build/latency$level_suffix/runs.txt
    done
done

# The probe's lines need +trace, which only adds printing. Each log opens
# with its plusargs and period, which the comparison prints as its name.
number=0
for period in $periods; do
    while read -r plusargs; do
        number=$((number + 1))
        log=build/latency$level_suffix/run_$number.log
        echo "$plusargs +period_ns=$period" > "$log"
        build/latency$level_suffix/obj/Vjota_erb_tb +verilator+seed+1 $plusargs +trace +period_ns=$period >> "$log" 2>&1 || true
    done < build/latency$level_suffix/runs.txt
done

python3 tests/latency/compare.py $(ls build/latency$level_suffix/run_*.log | sort -V)
