#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Minimum-length resets from random start states
# ----------------------------------------------------------------------------
# Run from the repository root, with LEVEL=jota_erb (the default) or
# jota_erb_compact. Builds go to build/reset/ (build/reset-LEVEL/ at another
# level), logs to PERIODns/ in that folder.

set -e
# The level's ring macro model and defines (LEVEL, jota_erb by default)
. tests/level.sh
models=$level_models
options="--binary --timing -j ${RESET_THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
         -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL$level_defines --timescale 1ns/1ps --x-initial unique --x-assign unique"
seeds=${RESET_SEEDS:-"1 2 3 4"}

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

mkdir -p build/reset$level_suffix
verilator $options -Mdir build/reset$level_suffix/obj --top-module jota_erb_tb $models -f tb/files.f \
    > build/reset$level_suffix/build.log 2>&1

# One port clock held from the random start through the reset (none: every
# clock runs), with the registers' start values drawn per seed
for period in $periods; do
    mkdir -p build/reset$level_suffix/${period}ns
    for domain in eth_rx eth_tx rio none; do
        for seed in $seeds; do
            log=build/reset$level_suffix/${period}ns/alone_${domain}_$seed.log
            build/reset$level_suffix/obj/Vjota_erb_tb +test=alone +domain=$domain +seed=$seed \
                +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period > "$log" 2>&1 || true
            if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
                echo "pass  $log"
                passed=$((passed + 1))
            else
                echo "FAIL  $log: $(grep -m 1 '^ERROR' "$log" || echo 'no BENCH PASS')"
                failed=$((failed + 1))
            fi
        done
    done
done

echo "$passed passed, $failed failed"
test $failed -eq 0
