#!/bin/bash
# ----------------------------------------------------------------------------
# survivors21_unit.sh  Unit tests for surviving sign-off mutants
# ----------------------------------------------------------------------------
# Usage: tests/mutants/survivors21_unit.sh   (from the repository root)
#
# Builds tests/unit/rx/ackq_tb.sv and tests/unit/rx/reorder_check_tb.sv on
# rtl/, where every run at 8.333 ns and 7.5 ns must end in BENCH PASS, then
# on a copy of rtl/ with each tests/mutants/mutantNN.patch applied, where
# every run must end in BENCH FAIL and name the mutant's check. Prints one
# SELFTEST line a mutant and exits 0 only if every mutant is caught; a
# mutant that is not caught is a MISSED line and exit 1. Builds and logs go
# to build/survivors21_unit/. With --fault, the unchanged RTL also stands as
# a mutant ("mutantnone"), which must give a MISSED line and exit 1; that
# run goes to build/survivors21_unit_fault/.

set -uo pipefail
work=build/survivors21_unit
[ "${1:-}" = "--fault" ] && work=build/survivors21_unit_fault
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL"
periods="8.333 7.5"
status=0

# mutant, unit file, bench and the check that must fail on it. Mutant 90
# inverted the term 'take & ack_kind' of the full queue's drain, which
# release 2.4's drain no longer has; tests/mutants/mutant90.patch applies
# to the RTL of release 2.3 (commit 66e38aa) and is not run here.
# Mutant 3_r25 is release 2.5's mutant 3 (run so_r25), which the top-level
# bench leaves alive: which entry's ACK gives way is not seen at the ports.
mutants=(
    "2   erb_reorder.sv reorder_check_tb pending after a compare miss"
    "3   erb_ackq.sv    ackq_tb          one RESYNC per request"
    "29  erb_ackq.sv    ackq_tb          NAK owed beside a REPLY"
    "105 erb_ackq.sv    ackq_tb          ACK at THRESHOLD counted across a REPLY"
    "3_r25 erb_ackq.sv  ackq_tb          ACK of the sender's pick at entry 9 kept"
)

# The fault case shows that a mutant the benches cannot catch is reported.
if [ "${1:-}" = "--fault" ]; then
    mutants+=("none erb_ackq.sv    ackq_tb          one RESYNC per request")
fi

missed() {
    echo "SELFTEST mutant$1 unit: MISSED ($2)"
    status=1
}

build() {
    local folder=$1 bench=$2 unit=$3
    verilator $options -Mdir "$folder" --top-module "$bench" tests/unit/rx/$bench.sv "$unit" rtl/erb_clkgate.sv $cells \
        > "$folder.build.log" 2>&1
}

# last line of the bench's own output, without the simulator's report
verdict() {
    grep -v '^- ' "$1" | tail -n 1
}

rm -rf "$work"
mkdir -p "$work"

# Step 1: both benches pass on the RTL at both periods. Nothing else is
# judged when they don't.
for pair in "ackq_tb erb_ackq.sv" "reorder_check_tb erb_reorder.sv"; do
    set -- $pair
    if ! build "$work/rtl_$1" "$1" "rtl/$2"; then
        echo "SELFTEST rtl unit: MISSED (the $1 bench does not build on rtl/, see $work/rtl_$1.build.log)"
        exit 1
    fi
    for period in $periods; do
        log=$work/rtl_${1}_p$period.log
        "$work/rtl_$1/V$1" +period_ns=$period > "$log" 2>&1
        code=$?
        if [ $code -ne 0 ] || [ "$(verdict "$log")" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
            echo "SELFTEST rtl unit: MISSED ($1 fails on the RTL at $period ns, exit $code, see $log)"
            exit 1
        fi
        echo "rtl        $1 $period ns: BENCH PASS"
    done
done

# Step 2: each mutant fails at both periods on its named check. A failure
# without it, such as the watchdog, is no catch.
for entry in "${mutants[@]}"; do
    read -r number unit bench check <<< "$entry"
    folder=$work/mutant$number
    mkdir -p "$folder/rtl"
    cp "rtl/$unit" "$folder/rtl/"
    if [ "$number" != none ] && ! patch -s -p1 -d "$folder" < "tests/mutants/mutant$number.patch"; then
        missed "$number" "the patch does not apply"
        continue
    fi
    if ! build "$folder/obj" "$bench" "$folder/rtl/$unit"; then
        missed "$number" "the bench does not build, see $folder/obj.build.log"
        continue
    fi
    caught=1
    for period in $periods; do
        log=$folder/run_p$period.log
        "$folder/obj/V$bench" +period_ns=$period > "$log" 2>&1
        code=$?
        if ! grep -q '^BENCH FAIL' "$log" || grep -q '^BENCH PASS' "$log"; then
            missed "$number" "$bench passes at $period ns, exit $code, see $log"
            caught=0
            break
        fi
        if ! grep -q "^ERROR [a-z_0-9]*: $check" "$log"; then
            missed "$number" "no failure of '$check' at $period ns, see $log"
            caught=0
            break
        fi
        echo "mutant$number $bench $period ns: $(verdict "$log")"
        echo "    $(grep -m1 "^ERROR [a-z_0-9]*: $check" "$log" | cut -c1-300)"
    done
    [ $caught = 1 ] && echo "SELFTEST mutant$number unit: caught by '$check'"
done

exit $status
