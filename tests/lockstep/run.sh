#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Lockstep of two builds of jota_erb under the testbench
# ----------------------------------------------------------------------------
# Usage: tests/lockstep/run.sh   (from the repository root)
# LOCKSTEP_MODE picks the builds. With "releases" (the default) they are
# release 2.1 and release 2.0: LOCKSTEP_COMMIT (c583a53) names release 2.0,
# LOCKSTEP_RTL (rtl) the folder of release 2.1's RTL, LOCKSTEP_PERIODS
# ("8.333 7.5") the core periods in ns, LOCKSTEP_WORK (build/lockstep) the
# output folder, and the bench's runs come from design.json. With "compact"
# they are the ring memories' two organizations of the RTL in LOCKSTEP_RTL:
# with the define ERB_RING_1024 (1024x32) under test, without it (512x32)
# as the reference; the period is 8.333 ns, the output folder
# build/lockstep_compact, and the runs come from design_compact.json. Every
# run of the bench's list runs at each period (LOCKSTEP_ONLY, a pattern,
# picks some of them while a difference is chased). Exits 0 only when every
# run ends in BENCH PASS with no difference; prints LOCKSTEP PASS or FAIL.
set -uo pipefail
here=$(dirname "$(readlink -f "$0")")
mode=${LOCKSTEP_MODE:-releases}
commit=${LOCKSTEP_COMMIT:-c583a53}
rtl=${LOCKSTEP_RTL:-rtl}
case $mode in
    releases)
        periods=${LOCKSTEP_PERIODS:-8.333 7.5}
        work=$(realpath -m "${LOCKSTEP_WORK:-build/lockstep}")
        reference=$work/r20
        design=design.json
        defines=""
        ;;
    compact)
        periods=${LOCKSTEP_PERIODS:-8.333}
        work=$(realpath -m "${LOCKSTEP_WORK:-build/lockstep_compact}")
        reference=$work/banks4
        design=design_compact.json
        defines=+define+LOCKSTEP_COMPACT
        ;;
    *)
        echo "FAIL unknown LOCKSTEP_MODE $mode"
        exit 1
        ;;
esac
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

verdict() {
    echo "$1" | tee -a "$work/summary.txt"
    echo "lockstep: $(( $(date +%s) - start )) s" | tee -a "$work/summary.txt"
    [ "$1" = "LOCKSTEP PASS" ]
    exit $?
}

rm -rf "$work"
mkdir -p "$reference/rtl" "$work/new/rtl"
: > "$work/summary.txt"

# The reference, every module renamed with suffix _ref: release 2.0 from
# its commit, where a missing commit or file fails the run, or the RTL
# without the define
if [ "$mode" = compact ]; then
    cp "$rtl/files.f" "$reference/files.f" || verdict "LOCKSTEP FAIL"
    for file in $(cat "$reference/files.f"); do
        cp "$rtl/$(basename "$file")" "$reference/$file" || verdict "LOCKSTEP FAIL"
    done
elif ! git rev-parse -q --verify "$commit^{commit}" > /dev/null; then
    echo "FAIL release 2.0 cannot be read: no commit $commit" | tee -a "$work/summary.txt"
    verdict "LOCKSTEP FAIL"
else
    if ! git show "$commit:rtl/files.f" > "$reference/files.f" 2> "$work/fetch.log"; then
        echo "FAIL release 2.0 cannot be read: $(head -1 "$work/fetch.log")" | tee -a "$work/summary.txt"
        verdict "LOCKSTEP FAIL"
    fi
    for file in $(cat "$reference/files.f"); do
        git show "$commit:$file" > "$reference/$file" 2>> "$work/fetch.log" || {
            echo "FAIL release 2.0 cannot be read: $file at $commit" | tee -a "$work/summary.txt"
            verdict "LOCKSTEP FAIL"
        }
    done
fi
# The mends of release 2.4 on release 2.0's copy (tests/proof/mends, in
# name order), since they change function on purpose; a patch that does
# not apply fails the run
if [ "$mode" = releases ]; then
    for mend in $(ls "$here"/../proof/mends/*.patch 2> /dev/null | sort); do
        if ! patch -s -p1 -d "$reference" < "$mend" >> "$work/fetch.log" 2>&1; then
            echo "FAIL mend $(basename "$mend") does not apply to release 2.0" | tee -a "$work/summary.txt"
            verdict "LOCKSTEP FAIL"
        fi
        echo "release 2.0 with mend $(basename "$mend")" | tee -a "$work/summary.txt"
    done
fi
modules=$(cat $(sed "s|^|$reference/|" "$reference/files.f") | sed -nE 's/^\s*module\s+([A-Za-z0-9_]+).*/\1/p' | sort -u)
rename=$(for module in $modules; do printf 's/\\b%s\\b/%s_ref/g;' "$module" "$module"; done)
for file in $(cat "$reference/files.f"); do
    sed -i -E "$rename" "$reference/$file"
done

# The build under test with its top renamed. In compact mode the define is
# set at the head of each file that reads it and cleared at its end, so
# that it reaches this build alone.
cp "$rtl/files.f" "$work/new/files.f"
for file in $(cat "$work/new/files.f"); do
    cp "$rtl/$(basename "$file")" "$work/new/$file" || verdict "LOCKSTEP FAIL"
    if [ "$mode" = compact ] && grep -q ERB_RING_1024 "$work/new/$file"; then
        sed -i -e '1i `define ERB_RING_1024' -e '$a `undef ERB_RING_1024' "$work/new/$file"
    fi
done
sed -i -E 's/^(\s*module\s+)jota_erb\b/\1jota_erb_new/' "$work/new/rtl/jota_erb.sv"
grep -q "module jota_erb_new" "$work/new/rtl/jota_erb.sv" || verdict "LOCKSTEP FAIL"
if [ "$mode" = compact ] && ! grep -q RM_IHPSG13_2P_1024x32 "$work/new/rtl/erb_sram_2p.sv"; then
    echo "FAIL the 1024x32 organization is not in $rtl/erb_sram_2p.sv" | tee -a "$work/summary.txt"
    verdict "LOCKSTEP FAIL"
fi
if [ "$rtl" = rtl ]; then
    source_name="rtl at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl || echo ' with changes')"
else
    source_name="folder $rtl"
fi
if [ "$mode" = compact ]; then
    echo "512x32 and 1024x32 organizations (define ERB_RING_1024) of $source_name" | tee -a "$work/summary.txt"
else
    echo "release 2.0: $commit; release 2.1: $source_name" | tee -a "$work/summary.txt"
fi

# The locked testbench and model over the wrapper and both builds
sources=$(grep -v '^-f' tb/files.f)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL $defines \
    --timescale 1ns/1ps -Mdir "$work/obj" --top-module jota_erb_tb \
    $sources "$here/jota_erb_lockstep.sv" \
    $(sed "s|^|$work/new/|" "$work/new/files.f") $(sed "s|^|$reference/|" "$reference/files.f") \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $([ "$mode" = compact ] && echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v) \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$work/build.log" 2>&1 || {
    echo "FAIL the lockstep build, see $work/build.log" | tee -a "$work/summary.txt"
    verdict "LOCKSTEP FAIL"
}

# The bench's runs at each period, as the sign-off runs them: from the
# repository root, with +period_ns last; four at a time
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" \
    | grep -E -- "${LOCKSTEP_ONLY:-.}" > "$work/runs.txt"
[ -s "$work/runs.txt" ] || verdict "LOCKSTEP FAIL"

run_one() {
    local period=$1 plusargs=$2
    local name log code result run_start
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')_p$period
    log=$work/$name.log
    run_start=$(date +%s)
    timeout 300 "$work/obj/Vjota_erb_tb" $plusargs +period_ns=$period > "$log" 2>&1 < /dev/null
    code=$?
    result=pass
    if grep -q "LOCKSTEP DIFFERENCE" "$log"; then
        result="FAIL $(grep -m1 -o 'LOCKSTEP DIFFERENCE.*' "$log")"
    elif [ $code -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] ||
         grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        result="FAIL bench, exit $code: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion|ERROR' "$log" | cut -c1-160)"
    fi
    echo "$name: $result ($(( $(date +%s) - run_start )) s)" > "$log.result"
}

for period in $periods; do
    while read -r plusargs; do
        [ "$(jobs -rp | wc -l)" -ge 4 ] && wait -n
        run_one "$period" "$plusargs" &
    done < "$work/runs.txt"
done
wait

status=0
for period in $periods; do
    while read -r plusargs; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')_p$period
        if [ -s "$work/$name.log.result" ]; then
            cat "$work/$name.log.result"
        else
            echo "$name: FAIL no result"
        fi
    done < "$work/runs.txt"
done | tee -a "$work/summary.txt"
grep -q ": FAIL" "$work/summary.txt" && status=1
[ "$(grep -c ': pass (' "$work/summary.txt")" -eq $(( $(wc -l < "$work/runs.txt") * $(echo $periods | wc -w) )) ] || status=1
[ $status -eq 0 ] && verdict "LOCKSTEP PASS"
verdict "LOCKSTEP FAIL"
