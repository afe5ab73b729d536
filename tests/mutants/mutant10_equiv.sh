#!/bin/bash
# ----------------------------------------------------------------------------
# mutant10_equiv.sh  Equivalence proof for sign-off mutant 10 (compact level)
# ----------------------------------------------------------------------------
# Usage: tests/mutants/mutant10_equiv.sh   (from the repository root)
#
# Sign-off mutant 10 of jota_erb_compact (tests/mutants/mutant10_compact.patch)
# takes read address bit 10 as 0 in the read enable of bank 0 of
# u_reorder_ram (erb_ringram under ERB_RING_1024): bank 0 reads at every
# read. This script proves that erb_ringram with the mutation has the same
# read_data as the original in every cycle from reset, for all inputs of
# the environment described below.
#   0. It checks the jota_erb wiring behind the rule that no read happens
#      during reset.
#   1. It generates the mutated ring, erb_ringram_m10, by applying the patch
#      to a copy of rtl/erb_ringram.sv, the fault copy erb_ringram_ws of
#      tests/unit/ring/wrong_select.sh (macro select from address bit 9) and
#      the read-side fault copy erb_ringram_rs (read enables and read_bank
#      from bit 9).
#   2. It runs SymbiYosys on the miter tests/mutants/mutant10_miter.sv, one
#      task after the other:
#      - prove:        original against mutant 10, both copies reading one
#                      word store per bank; read_data equal in every cycle,
#                      with the invariants of the miter asserted
#                      (k-induction, smtbmc yices, depth 4);
#      - wrong_select: original against the bit-9 fault copy, each copy with
#                      its own store, all zero at the start; the same
#                      read_data assertion must fail (smtbmc yices, BMC,
#                      depth 12);
#      - read_select:  task prove's miter and environment, without the
#                      invariants, with a copy whose read enables and
#                      read_bank take address bit 9 (writes keep bit 10);
#                      the read_data assertion must fail (smtbmc yices,
#                      BMC, depth 8): the proof's setting sees a read-side
#                      difference;
#      - read_in_reset: task prove's miter without the rule that read_enable
#                      is low during reset and without the invariants; the
#                      read_data assertion must fail (smtbmc yices, BMC,
#                      depth 8): the rule is needed, and the proof holds
#                      only where the ring's user keeps it;
#      - reset_again:  task prove's miter with reset free to return after
#                      the first reset and without the invariants; the
#                      read_data assertion must fail (smtbmc yices, BMC,
#                      depth 8): the proof covers one reset, at the start.
# It exits 0 only if prove passes and wrong_select, read_select,
# read_in_reset and reset_again each fail at the miter's read_data
# assertion alone; a time-out, a crash or an UNKNOWN fails it.
# Results go to build/mutant10_equiv/summary.txt.
#
# The macro model (tests/mutants/mutant10_macro.sv) stands in for the kit's
# RM_IHPSG13_2P_1024x32_c2_bm_bist, which the prover does not take. It
# assumes:
# - one clock for both ports; a write at port A (A_MEN and A_WEN) stores
#   A_DIN in the bits where A_BM is 1;
# - B_DOUT takes the addressed word at a rising edge with B_MEN and B_REN,
#   holds at every other edge and changes at no other time;
# - a read of the word that port A writes at the same edge returns an
#   unconstrained value, the same in both copies of the bank (a miter
#   input per bank and cycle);
# - the stored words start at any value (task prove) and the registers
#   without reset (erb_sram_2p's read data, B_DOUT) at any value, the same
#   in both copies.
# The environment has one reset, at the start, of any length (reset_n
# never returns low), and holds read_enable low while reset_n is low, as
# u_reorder's release_read does in jota_erb; step 0 checks that wiring.
# The kit's timing (clock-to-DOUT, setup and hold, A_DLY and B_DLY), its
# BIST paths and its read-only port A are not in the model; the model
# asserts that the ring ties BIST off, A_REN and B_WEN low and the delay
# pins high. Reset is sampled at the clock (the prover's async2sync), not
# asynchronous.

set -euo pipefail
root=$(pwd)
work=${MUTANT10_WORK:-$(readlink -f build)/mutant10_equiv}
rm -rf "$work"
mkdir -p "$work/src" "$work/patched/rtl"

# Step 0: the wiring behind the miter's rule that no read happens during
# reset: u_reorder_ram's read_enable is u_reorder's release_read, which
# needs engine_state_q at ENGINE_RELEASE, reset to ENGINE_IDLE by the
# ring's own reset core_rst_n
grep -q "erb_ringram u_reorder_ram (" "$root/rtl/jota_erb.sv" &&
grep -Eq "^ *\.reset_n +\(core_rst_n\),\$" <(sed -n '/erb_ringram u_reorder_ram (/,/);/p' "$root/rtl/jota_erb.sv") &&
grep -Eq "^ *\.read_enable +\(reorder_ring_read_enable\),\$" <(sed -n '/erb_ringram u_reorder_ram (/,/);/p' "$root/rtl/jota_erb.sv") &&
grep -Eq "^ *\.core_rst_n +\(core_rst_n\),\$" <(sed -n '/erb_reorder #(.N_TRACK(N_TRACK)) u_reorder (/,/);/p' "$root/rtl/jota_erb.sv") &&
grep -Eq "^ *\.ring_read_enable +\(reorder_ring_read_enable\),\$" <(sed -n '/erb_reorder #(.N_TRACK(N_TRACK)) u_reorder (/,/);/p' "$root/rtl/jota_erb.sv") &&
grep -q "assign ring_read_enable = release_read;" "$root/rtl/erb_reorder.sv" &&
grep -q "assign release_read = (engine_state_q == ENGINE_RELEASE) & " "$root/rtl/erb_reorder.sv" &&
grep -q "localparam logic \[2:0\] ENGINE_IDLE    = 3'd0;" "$root/rtl/erb_reorder.sv" &&
grep -q "localparam logic \[2:0\] ENGINE_RELEASE = 3'd6;" "$root/rtl/erb_reorder.sv" &&
sed -n '/always_ff @(posedge core_clk or negedge core_rst_n) begin/,/end else begin/p' "$root/rtl/erb_reorder.sv" |
    grep -q "engine_state_q <= ENGINE_IDLE;" ||
    { echo "mutant10_equiv: the reset of u_reorder_ram's read enable is no longer the one the miter assumes"; exit 1; }

# Step 1a: the mutated ring, module erb_ringram_m10
cp "$root/rtl/erb_ringram.sv" "$work/patched/rtl/"
patch -s -p1 -d "$work/patched" < "$root/tests/mutants/mutant10_compact.patch" ||
    { echo "mutant10_equiv: tests/mutants/mutant10_compact.patch does not apply to rtl/erb_ringram.sv"; exit 1; }
rename_module() {  # file, new name: exactly one header 'module erb_ringram (' is renamed
    [ "$(grep -c '^module erb_ringram (' "$1")" = 1 ] ||
        { echo "mutant10_equiv: $1 has no single 'module erb_ringram (' header"; exit 1; }
    sed -i "s/^module erb_ringram (/module $2 (/" "$1"
}
cp "$work/patched/rtl/erb_ringram.sv" "$work/src/erb_ringram_m10.sv"
rename_module "$work/src/erb_ringram_m10.sv" erb_ringram_m10
diff "$root/rtl/erb_ringram.sv" "$work/src/erb_ringram_m10.sv" > "$work/mutant10.diff" || true

# Step 1b: the fault copy of the ring unit test, module erb_ringram_ws
"$root/tests/unit/ring/wrong_select.sh" "$root/rtl" "$work/wrong_select" > "$work/wrong_select.diff"
cp "$work/wrong_select/erb_ringram.sv" "$work/src/erb_ringram_ws.sv"
rename_module "$work/src/erb_ringram_ws.sv" erb_ringram_ws

# Step 1c: the read-side fault copy, module erb_ringram_rs: in the 1024x32
# organization read address bit 9 in place of bit 10 (read enables and
# read_bank), the write enables unchanged
python3 - "$root/rtl/erb_ringram.sv" "$work/src/erb_ringram_rs.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
start, end = text.index("`ifdef ERB_RING_1024"), text.index("`else")
block = text[start:end]
if block.count("read_address[10]") != 2 or block.count("write_address[10]") != 1:
    sys.exit("mutant10_equiv: the 1024x32 block of rtl/erb_ringram.sv no longer has the uses of bit 10 this script edits")
text = text[:start] + block.replace("read_address[10]", "read_address[9]") + text[end:]
if text.count("module erb_ringram (") != 1:
    sys.exit("mutant10_equiv: rtl/erb_ringram.sv has no single 'module erb_ringram (' header")
open(sys.argv[2], "w").write(text.replace("module erb_ringram (", "module erb_ringram_rs ("))
PY
diff "$root/rtl/erb_ringram.sv" "$work/src/erb_ringram_rs.sv" > "$work/read_select.diff" || true

cp "$root/rtl/erb_ringram.sv" "$root/rtl/erb_sram_2p.sv" \
   "$root/tests/mutants/mutant10_macro.sv" "$root/tests/mutants/mutant10_miter.sv" "$work/src/"

# Step 2: the SymbiYosys job, one task a run
files="erb_ringram.sv erb_sram_2p.sv mutant10_macro.sv erb_ringram_m10.sv erb_ringram_ws.sv erb_ringram_rs.sv mutant10_miter.sv"
cat > "$work/mutant10.sby" <<SBY
[tasks]
prove
wrong_select
read_select
read_in_reset
reset_again

[options]
prove: mode prove
prove: depth 4
wrong_select: mode bmc
wrong_select: depth 12
read_select: mode bmc
read_select: depth 8
read_in_reset: mode bmc
read_in_reset: depth 8
reset_again: mode bmc
reset_again: depth 8

[engines]
smtbmc yices

[script]
prove: read_slang --top m10_miter -D ERB_RING_1024 -D M10_COMMON_STORE -D M10_STRENGTHEN $files
wrong_select: read_slang --top m10_miter -D ERB_RING_1024 -D M10_WRONG_SELECT $files
read_select: read_slang --top m10_miter -D ERB_RING_1024 -D M10_COMMON_STORE -D M10_READ_SELECT $files
read_in_reset: read_slang --top m10_miter -D ERB_RING_1024 -D M10_COMMON_STORE -D M10_READ_IN_RESET $files
reset_again: read_slang --top m10_miter -D ERB_RING_1024 -D M10_COMMON_STORE -D M10_RESET_AGAIN $files
prep -top m10_miter

[files]
$(for f in $files; do echo "src/$f"; done)
SBY

cd "$work"
status() { cat "$work/mutant10_$1/status" 2>/dev/null | head -1 | cut -d' ' -f1 || echo MISSING; }
for task in ${MUTANT10_TASKS-prove wrong_select read_select read_in_reset reset_again}; do
    start=$(date +%s)
    timeout ${MUTANT10_TIMEOUT:-900} sby -f mutant10.sby $task > "$work/$task.log" 2>&1 || true
    echo "$task $(status $task) $(( $(date +%s) - start )) s" >> "$work/summary.txt"
done
cat "$work/summary.txt"

# Step 3: the verdict. A task that must fail counts only if its one failed
# assertion is the miter's read_data claim (output_equal), not a model or
# write check; the summary keeps the step of its counterexample.
must_fail() {
    local log="$work/$1.log" line
    [ "$(status $1)" = FAIL ] || return 1
    [ "$(grep -c 'summary: *failed assertion' "$log")" = 1 ] || return 1
    line=$(grep 'summary: *failed assertion' "$log" | sed 's/.*summary: *//')
    case "$line" in
        "failed assertion m10_miter.output_equal at mutant10_miter.sv:"*" step "*) ;;
        *) return 1 ;;
    esac
    echo "$1 counterexample at step ${line##* step } (step 0 is the first cycle): $line" >> "$work/summary.txt"
}
ok=1
[ "$(status prove)" = PASS ] || ok=0
must_fail wrong_select || ok=0
must_fail read_select || ok=0
must_fail read_in_reset || ok=0
must_fail reset_again || ok=0
if [ $ok = 1 ]; then
    echo "MUTANT10 EQUIVALENT: prove PASS, wrong_select, read_select, read_in_reset and reset_again FAIL as expected" | tee -a "$work/summary.txt"
else
    echo "MUTANT10 NOT PROVED" | tee -a "$work/summary.txt"
    exit 1
fi
