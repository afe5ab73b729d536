#!/bin/bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state run: no control output unknown after reset
# ----------------------------------------------------------------------------
# Usage: tools/xcheck.sh [rtl|NETLIST.v]   (from the repository root)

set -euo pipefail
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# The layout level's two-port master and RTL defines (make exports them;
# jota_erb's by default)
window=${WINDOW_MASTER:-RM_IHPSG13_2P_512x32_c2_bm_bist}
defines=$(for define in ${RTL_DEFINES:-}; do printf -- '-D%s ' "$define"; done)
target=${1:-rtl}
if [ "$target" = rtl ]; then
    design=(-f rtl/files.f)
else
    design=("$target")
    # Spare cells drive no port, so the run has nothing to leave out for them
    echo "xcheck: $(grep -cE '^\s*sg13g2_\w+\s+spare_' "$target" || true) spare cells (spare_*) in the netlist, driving no output"
fi

# Registers start unknown; kit models for cells and macros
poppy sim --seed 1 --timescale 1ns/1ps -DFUNCTIONAL $defines -nospecify \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $kit/sg13g2_sram/verilog/${window}.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "${design[@]}" tests/xcheck/xcheck_tb.sv --top xcheck_tb
