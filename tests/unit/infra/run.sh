#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Smoke benches of the infrastructure units in Verilator
# ----------------------------------------------------------------------------
# Run from the repository root. Builds go to build/infra/.

set -e
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
ram1p="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL"
status=0

build() {
    top=$1
    shift
    verilator $options -Mdir build/infra/$top --top-module $top "$@" > build/infra/$top.build.log 2>&1
}

check() {
    log=$1
    shift
    "$@" > "$log" 2>&1 || true
    if tail -n 5 "$log" | grep -q "BENCH PASS"; then
        echo "pass  $log"
    else
        echo "FAIL  $log"
        status=1
    fi
}

mkdir -p build/infra

# asynchronous FIFO at both clock ratios, with and without held entries
build afifo_tb tests/unit/infra/afifo_tb.sv rtl/erb_afifo.sv rtl/erb_sync2.sv rtl/erb_clkgate.sv $cells
for ratio in "4 8.333" "8.333 4" "12.8 8.333" "8.333 12.8"; do
    set -- $ratio
    for hold in 0 1; do
        for load in 100 30; do
            check build/infra/afifo_w$1_r$2_h${hold}_l$load.log \
                build/infra/afifo_tb/Vafifo_tb +write_period=$1 +read_period=$2 +hold=$hold +read_load=$load
        done
    done
done

# registers with both flow tables
build regs_tb tests/unit/infra/regs_tb.sv rtl/erb_regs.sv rtl/erb_flowtab.sv rtl/erb_sram_1p.sv \
    rtl/erb_rst_sync.sv rtl/erb_sync2.sv rtl/erb_clkgate.sv $cells $ram1p
check build/infra/regs.log build/infra/regs_tb/Vregs_tb

# flow table alone
build flowtab_tb tests/unit/infra/flowtab_tb.sv rtl/erb_flowtab.sv rtl/erb_sram_1p.sv rtl/erb_clkgate.sv $cells $ram1p
check build/infra/flowtab.log build/infra/flowtab_tb/Vflowtab_tb

# receive-table commits under traffic to other entries, at both core periods
build flowtab_commit_tb tests/unit/infra/flowtab_commit_tb.sv rtl/erb_flowtab.sv rtl/erb_sram_1p.sv rtl/erb_clkgate.sv $cells $ram1p
for period in 8.333 7.5; do
    check build/infra/flowtab_commit_p$period.log build/infra/flowtab_commit_tb/Vflowtab_commit_tb +period_ns=$period
done

exit $status
