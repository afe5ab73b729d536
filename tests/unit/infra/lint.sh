#!/bin/sh
# ----------------------------------------------------------------------------
# lint.sh  Verilator lint of the RTL file list
# ----------------------------------------------------------------------------
# Usage: tests/unit/infra/lint.sh [top]   (from the repository root)

set -e
top=${1:-jota_erb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# kit models for the clock-gate cell and the two macros
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL tests/unit/infra/lint.vlt $models \
    $(cat rtl/files.f) --top-module "$top" 2>&1 | grep -E '^%' | grep -v 'libs.ref' || true
