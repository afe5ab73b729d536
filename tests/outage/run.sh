#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  The outage run over many seeds
# ----------------------------------------------------------------------------
# Run from the repository root, with LEVEL=jota_erb (the default) or
# jota_erb_compact. Builds and logs go to build/outage-seeds/
# (build/outage-seeds-LEVEL/ at another level).

set -e
# The level's ring macro model and defines (LEVEL, jota_erb by default)
. tests/level.sh
models=$level_models
options="--binary --timing -j ${OUTAGE_THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
         -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL$level_defines --timescale 1ns/1ps --x-initial unique --x-assign unique"
seeds=${OUTAGE_SEEDS:-"$(seq 1 24)"}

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

passed=0
failed=0

rm -rf build/outage-seeds$level_suffix
mkdir -p build/outage-seeds$level_suffix
verilator $options -Mdir build/outage-seeds$level_suffix/obj --top-module jota_erb_tb $models -f tb/files.f \
    > build/outage-seeds$level_suffix/build.log 2>&1

# The sign-off start state (+verilator+seed+1), with the bench's own seed varied
for period in $periods; do
    for seed in $seeds; do
        log=build/outage-seeds$level_suffix/seed_${seed}_${period}ns.log
        build/outage-seeds$level_suffix/obj/Vjota_erb_tb +verilator+seed+1 +test=outage +seed=$seed +period_ns=$period \
            > "$log" 2>&1 || true
        if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
            echo "pass  $period ns seed $seed"
            passed=$((passed + 1))
        else
            echo "FAIL  $period ns seed $seed: $(grep -m 1 '^ERROR' "$log" || echo 'no BENCH PASS')"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
test $failed -eq 0
