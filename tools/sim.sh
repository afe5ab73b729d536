#!/bin/bash
# ----------------------------------------------------------------------------
# sim.sh  One testbench run in the four-state simulator
# ----------------------------------------------------------------------------
# Usage: tools/sim.sh +test=NAME [more plusargs]   (from the repository root)

set -euo pipefail
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${SIM_SEED:-1}

# SIM_START=N starts the design's registers from random values of seed N
# instead of X, as the Verilator runs of test=reset and test=alone do
start=()
if [ -n "${SIM_START:-}" ]; then
    start=(--two-state=random:$SIM_START --two-state-module jota_erb)
fi

# Kit models: the clock gate's cell and the two SRAM macros
poppy sim --seed "$seed" --timescale 1ns/1ps -DFUNCTIONAL -nospecify "${start[@]}" \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -f tb/files.f --top jota_erb_tb "$@"
