#!/bin/bash
# ----------------------------------------------------------------------------
# mutant100_unit.sh  Commit unit test on the RTL and on mutant 100
# ----------------------------------------------------------------------------
# Usage: tests/mutants/mutant100_unit.sh   (from the repository root)
#
# Runs tests/unit/infra/flowtab_commit_tb.sv at both core periods (8.333 ns
# and 7.5 ns), first on rtl/erb_flowtab.sv, where every run must end in
# BENCH PASS, then on a copy with tests/mutants/mutant100.patch applied,
# where every run must fail and name both faults of the mutant: unit
# fields not written to a disabled idle flow, and a live sequence rolled
# back. Prints "SELFTEST mutant100 unit: caught" and exits 0, or a MISSED
# line and exits 1. Builds and logs go to build/mutant100_unit/.

set -uo pipefail
work=build/mutant100_unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
ram1p="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL"
periods="8.333 7.5"
bench=tests/unit/infra/flowtab_commit_tb.sv
under_write='unit fields 47:0 not written to a disabled flow with nothing in flight'
rollback='unit fields 47:0 overwritten, the live sequence rolled back'

missed() {
    echo "SELFTEST mutant100 unit: MISSED ($1)"
    exit 1
}

rm -rf "$work"
mkdir -p "$work/mutant/rtl"

# Step 1: the mutated copy
cp rtl/erb_flowtab.sv "$work/mutant/rtl/"
patch -s -p1 -d "$work/mutant" < tests/mutants/mutant100.patch || missed "patch does not apply"

# Step 2: both builds
for variant in rtl mutant; do
    source=rtl/erb_flowtab.sv
    [ $variant = mutant ] && source=$work/mutant/rtl/erb_flowtab.sv
    verilator $options -Mdir "$work/$variant" --top-module flowtab_commit_tb \
        $bench "$source" rtl/erb_sram_1p.sv rtl/erb_clkgate.sv $cells $ram1p > "$work/$variant.build.log" 2>&1 ||
        missed "the $variant bench does not build, see $work/$variant.build.log"
done

# Step 3: the RTL passes at both periods
for period in $periods; do
    log=$work/rtl_p$period.log
    "$work/rtl/Vflowtab_commit_tb" +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^ERROR' "$log"; then
        missed "the unit test fails on the RTL at $period ns, exit $status, see $log"
    fi
    echo "rtl     $period ns: BENCH PASS, $(grep -m1 'FIGURE commit_trials' "$log" | cut -d' ' -f3) commits"
done

# Step 4: the mutant fails at both periods, naming both faults. A failure
# without them, such as a time-out, is no catch.
for period in $periods; do
    log=$work/mutant_p$period.log
    "$work/mutant/Vflowtab_commit_tb" +period_ns=$period > "$log" 2>&1
    status=$?
    grep -q 'BENCH FAIL' "$log" || missed "the unit test passes on the mutant at $period ns, exit $status, see $log"
    grep -q 'BENCH PASS' "$log" && missed "BENCH PASS and BENCH FAIL both in $log"
    grep -q "$under_write" "$log" || missed "no unwritten unit fields at $period ns, see $log"
    grep -q "$rollback" "$log" || missed "no rolled-back sequence at $period ns, see $log"
    echo "mutant  $period ns: $(grep -m1 'BENCH FAIL' "$log")"
    echo "    $(grep -m1 "$under_write" "$log" | cut -c1-400)"
    echo "    $(grep -m1 "$rollback" "$log" | cut -c1-400)"
done

echo "SELFTEST mutant100 unit: caught"
