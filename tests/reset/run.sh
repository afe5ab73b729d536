#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Minimum-length resets from random start states
# ----------------------------------------------------------------------------
# Run from the repository root. Builds go to build/reset/.

set -e
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
options="--binary --timing -j ${RESET_THREADS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
         -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique"
seeds=${RESET_SEEDS:-"1 2 3 4"}
passed=0
failed=0

mkdir -p build/reset
verilator $options -Mdir build/reset/obj --top-module jota_erb_tb $models -f tb/files.f \
    > build/reset/build.log 2>&1

# One port clock held from the random start through the reset (none: every
# clock runs), with the registers' start values drawn per seed
for domain in eth_rx eth_tx rio none; do
    for seed in $seeds; do
        log=build/reset/alone_${domain}_$seed.log
        build/reset/obj/Vjota_erb_tb +test=alone +domain=$domain +seed=$seed \
            +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=8.333 > "$log" 2>&1 || true
        if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
            echo "pass  $log"
            passed=$((passed + 1))
        else
            echo "FAIL  $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
test $failed -eq 0
