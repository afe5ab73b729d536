#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Ring memory unit test of both organizations
# ----------------------------------------------------------------------------
# Usage: tests/unit/ring/run.sh   (from the repository root)
# RING_RTL (rtl) names the folder of the RTL, RING_WORK (build/ring_unit)
# the output folder, RING_SEEDS ("1 2 3") the bench's seeds. Compiles
# erb_ringram and erb_sram_2p of RING_RTL twice, without the define as the
# four 512x32 banks and with ERB_RING_1024 as the two 1024x32 banks, and
# runs tests/unit/ring/ring_tb.sv over both at 8.333 ns. Prints RING PASS
# or RING FAIL and exits 0 only when every seed ends in BENCH PASS.
set -uo pipefail
here=$(dirname "$(readlink -f "$0")")
rtl=${RING_RTL:-rtl}
work=$(realpath -m "${RING_WORK:-build/ring_unit}")
seeds=${RING_SEEDS:-1 2 3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

verdict() {
    echo "$1 ($(( $(date +%s) - start )) s)" | tee -a "$work/summary.txt"
    [ "$1" = "RING PASS" ]
    exit $?
}

rm -rf "$work"
mkdir -p "$work/banks4" "$work/banks2"
: > "$work/summary.txt"

# Two copies of the ring's files, modules renamed by organization. The
# define is set at the head of each file of the 1024x32 copy and cleared at
# its end, so that it reaches that copy alone.
for file in erb_ringram.sv erb_sram_2p.sv; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL no $rtl/$file" | tee -a "$work/summary.txt"
        verdict "RING FAIL"
    fi
    sed -E 's/\b(erb_ringram|erb_sram_2p)\b/\1_banks4/g' "$rtl/$file" > "$work/banks4/$file"
    { echo '`define ERB_RING_1024'
      sed -E 's/\b(erb_ringram|erb_sram_2p)\b/\1_banks2/g' "$rtl/$file"
      echo '`undef ERB_RING_1024'; } > "$work/banks2/$file"
done
grep -q "RM_IHPSG13_2P_1024x32" "$work/banks2/erb_sram_2p.sv" || {
    echo "FAIL the 1024x32 organization is not in $rtl/erb_sram_2p.sv" | tee -a "$work/summary.txt"
    verdict "RING FAIL"
}
echo "ring memory: $rtl$( [ "$rtl" = rtl ] && echo " at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl || echo ' with changes')")" \
    | tee -a "$work/summary.txt"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -Mdir "$work/obj" --top-module ring_tb "$here/ring_tb.sv" \
    "$work/banks4/erb_sram_2p.sv" "$work/banks4/erb_ringram.sv" \
    "$work/banks2/erb_sram_2p.sv" "$work/banks2/erb_ringram.sv" \
    "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/build.log" 2>&1 || {
    echo "FAIL the bench build, see $work/build.log" | tee -a "$work/summary.txt"
    verdict "RING FAIL"
}

# Each seed at the core period; a run passes on BENCH PASS as its last line
status=0
for seed in $seeds; do
    log=$work/seed$seed.log
    timeout 300 "$work/obj/Vring_tb" +seed=$seed +period_ns=8.333 > "$log" 2>&1 < /dev/null
    code=$?
    if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
        echo "seed $seed: pass, $(grep -m1 'cycles,' "$log" | sed 's/^ring_tb: //')" | tee -a "$work/summary.txt"
    else
        echo "seed $seed: FAIL exit $code: $(grep -m1 -E '^ERROR|BENCH FAIL|%Error' "$log" | cut -c1-220)" \
            | tee -a "$work/summary.txt"
        grep -m1 '^BENCH FAIL' "$log" | sed 's/^/    /' | tee -a "$work/summary.txt"
        status=1
    fi
done
[ $status -eq 0 ] && verdict "RING PASS"
verdict "RING FAIL"
