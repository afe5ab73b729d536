#!/bin/bash
# ----------------------------------------------------------------------------
# mutant5_equiv.sh  Equivalence proof for sign-off mutant 5
# ----------------------------------------------------------------------------
# Usage: tests/mutants/mutant5_equiv.sh   (from the repository root)
#
# Sign-off mutant 5 inverts core_clk at pin CLK of the clock gate
# u_eth_tx_fifo.g_entry[13].u_body_gate.u_cell. Entry 13 then takes its
# word at the falling edge inside the push cycle instead of the rising edge
# that ends it. This script
#   1. generates the mutated FIFO, erb_afifo_m5, from rtl/erb_afifo.sv, and
#      a copy of the original with one property added before endmodule;
#   2. runs SymbiYosys on the miter tests/mutants/mutant5_miter.sv
#      (multiclock: both clock edges and the gate's latch in global steps),
#      one task after the other:
#      - invariant:   proves on the original FIFO that while the writer
#                     pushes into entry 13 the reader does not present entry
#                     13 as valid, with the pointer order that makes it
#                     inductive and the reset order of the two domains
#                     (k-induction, depth 6, free clocks);
#      - prove:       with that property assumed, proves that every output
#                     of the original and the mutated FIFO with its output
#                     register agrees, data while valid (k-induction, depth
#                     6, free clocks, with the strengthening in the miter);
#      - free_inputs: the miter without the rule that write-side inputs hold
#                     between core_clk edges; must fail (the miter sees the
#                     mutation; ABC bmc3, depth 48, clocks of
#                     mutant5_clocks.v);
#      - cover_idle:  with the property of task invariant assumed, the data
#                     register of the idle port differs in some trace; must
#                     be reached (the assertion that it never differs fails;
#                     ABC bmc3, depth 48, clocks of mutant5_clocks.v).
# It exits 0 only if invariant and prove pass, free_inputs fails and
# cover_idle is reached; a time-out, a crash or an UNKNOWN fails it.
# Results go to build/mutant5_equiv/summary.txt.

set -euo pipefail
root=$(pwd)
work=${MUTANT5_WORK:-$(readlink -f build)/mutant5_equiv}
rm -rf "$work"
mkdir -p "$work/src"

# Step 1: the mutated FIFO, with the inverted clock on entry 13's body gate
python3 - "$root/rtl/erb_afifo.sv" "$work/src/erb_afifo_m5.sv" <<'PY'
import sys
src, out = sys.argv[1], sys.argv[2]
text = open(src).read()
old = """        erb_clkgate u_body_gate (
            .clock       (write_clock),"""
new = """        erb_clkgate u_body_gate (
            .clock       ((i == 13) ? ~write_clock : write_clock),"""
if text.count(old) != 1 or text.count("module erb_afifo #(") != 1:
    sys.exit("mutant5_equiv: rtl/erb_afifo.sv no longer has the body gate or header this script edits")
text = text.replace(old, new).replace("module erb_afifo #(", "module erb_afifo_m5 #(")
open(out, "w").write(text)
PY
# The miter uses the default parameters: they must be those of the instances
grep -q "erb_afifo #(.WIDTH(37), .DEPTH(16), .HOLD(1'b0)) u_eth_tx_fifo" "$root/rtl/jota_erb.sv" &&
grep -q "erb_axis_out #(.WIDTH(37)) u_eth_tx_out" "$root/rtl/jota_erb.sv" &&
grep -q "parameter int WIDTH = 37," "$root/rtl/erb_afifo.sv" &&
grep -q "parameter int DEPTH = 16," "$root/rtl/erb_afifo.sv" &&
grep -q "parameter bit HOLD  = 1'b0" "$root/rtl/erb_afifo.sv" &&
grep -q "parameter int WIDTH = 37" "$root/rtl/erb_axis_out.sv" ||
    { echo "mutant5_equiv: parameters of u_eth_tx_fifo or u_eth_tx_out differ from the defaults"; exit 1; }
# The reference FIFO with one property added before its endmodule (logic
# unchanged): while the writer pushes into entry 13, the reader does not
# present entry 13 as valid. Task invariant proves it; task prove assumes it.
python3 - "$root/rtl/erb_afifo.sv" "$work/src/erb_afifo.sv" <<'PY'
import sys
src, out = sys.argv[1], sys.argv[2]
text = open(src).read()
block = """
`ifdef MUTANT5_INVARIANT_ASSERT
`define M5_CHECK assert
`elsif MUTANT5_INVARIANT_ASSUME
`define M5_CHECK assume
`endif
`ifdef M5_CHECK
    // The property and the pointer order that makes it inductive: read from
    // the write side, the synchronized read pointers trail the read pointer
    // (d1 <= d2); read from the read side, the synchronized write pointers
    // trail the write pointer (e2 <= e1 <= f); the whole span is at most 16
    // entries, and at most 15 while the writer sees room.
    function automatic logic [4:0] m5_binary(input logic [4:0] gray);
        logic [4:0] value;
        value[4] = gray[4];
        for (int k = 3; k >= 0; k--)
            value[k] = value[k + 1] ^ gray[k];
        return value;
    endfunction
    logic [4:0] m5_ws1;
    logic [4:0] m5_rs1;
    for (genvar b = 0; b < 5; b++) begin : g_m5
        assign m5_ws1[b] = g_sync[b].u_write_to_read.stage1;
        assign m5_rs1[b] = g_sync[b].u_read_to_write.stage1;
    end
    logic [5:0] m5_d1, m5_d2, m5_e1, m5_e2, m5_f;
    assign m5_d1 = {1'b0, 5'(read_pointer - m5_binary(m5_rs1))};
    assign m5_d2 = {1'b0, 5'(read_pointer - m5_binary(read_gray_synced))};
    assign m5_e1 = {1'b0, 5'(m5_binary(m5_ws1) - read_pointer)};
    assign m5_e2 = {1'b0, 5'(m5_binary(write_gray_synced) - read_pointer)};
    assign m5_f  = {1'b0, 5'(write_pointer - read_pointer)};
    always @* begin
        `M5_CHECK (publish_pointer == write_pointer);
        `M5_CHECK (publish_gray == (write_pointer ^ (write_pointer >> 1)));
        `M5_CHECK (read_gray == (read_pointer ^ (read_pointer >> 1)));
        `M5_CHECK (!held);
        `M5_CHECK (m5_d1 <= m5_d2);
        `M5_CHECK (m5_e2 <= m5_e1);
        `M5_CHECK (m5_e1 <= m5_f);
        `M5_CHECK (m5_f + m5_d2 <= 6'd16);
        `M5_CHECK (!valid_q || m5_e2 >= 6'd1);
        `M5_CHECK (full_q || m5_f + m5_d2 <= 6'd15);
        `M5_CHECK (!(push && write_index == 4'd13 && valid_q && read_pointer[3:0] == 4'd13));
    end
`endif

endmodule"""
end = text.rstrip().rfind("endmodule")
if end < 0:
    sys.exit("mutant5_equiv: no endmodule in rtl/erb_afifo.sv")
open(out, "w").write(text[:end].rstrip() + "\n" + block + "\n")
PY
cp "$root/rtl/erb_axis_out.sv" "$root/rtl/erb_sync2.sv" "$root/rtl/erb_rst_sync.sv" \
   "$root/rtl/erb_clkgate.sv" "$root/tests/scan/sg13g2_slgcp_1.v" \
   "$root/tests/mutants/mutant5_miter.sv" "$root/tests/mutants/mutant5_clocks.v" "$work/src/"

# Step 2: the SymbiYosys job, one task a run
files="erb_sync2.sv erb_rst_sync.sv erb_clkgate.sv sg13g2_slgcp_1.v erb_afifo.sv erb_afifo_m5.sv erb_axis_out.sv mutant5_miter.sv"
cat > "$work/mutant5.sby" <<SBY
[tasks]
invariant
prove
free_inputs
cover_idle

[options]
invariant: mode prove
invariant: depth 6
prove: mode prove
prove: depth 6
free_inputs: mode bmc
free_inputs: depth 48
cover_idle: mode bmc
cover_idle: depth 48
multiclock on

[engines]
invariant: smtbmc yices
prove: smtbmc yices
free_inputs: abc bmc3
cover_idle: abc bmc3

[script]
invariant: read_slang --top mutant5_miter -D MUTANT5_INVARIANT_ASSERT -D MUTANT5_NO_EQUIV $files
prove: read_slang --top mutant5_miter -D MUTANT5_INVARIANT_ASSUME -D MUTANT5_STRENGTHEN $files
free_inputs: read_verilog -formal mutant5_clocks.v
free_inputs: read_slang --top mutant5_miter -D MUTANT5_FREE_INPUTS -D MUTANT5_FIXED_CLOCKS $files
cover_idle: read_verilog -formal mutant5_clocks.v
cover_idle: read_slang --top mutant5_miter -D MUTANT5_COVER_IDLE_DATA -D MUTANT5_NO_EQUIV -D MUTANT5_FIXED_CLOCKS -D MUTANT5_INVARIANT_ASSUME $files
prep -top mutant5_miter
setundef -zero -init

[files]
$(for f in $files mutant5_clocks.v; do echo "src/$f"; done)
SBY

cd "$work"
status() { cat "$work/mutant5_$1/status" 2>/dev/null | head -1 | cut -d' ' -f1 || echo MISSING; }
# The tasks share one status database, so they run one after the other
for task in ${MUTANT5_TASKS-invariant prove free_inputs cover_idle}; do
    start=$(date +%s)
    timeout ${MUTANT5_TIMEOUT:-600} sby -f mutant5.sby $task > "$work/$task.log" 2>&1 || true
    echo "$task $(status $task) $(( $(date +%s) - start )) s" >> "$work/summary.txt"
done
cat "$work/summary.txt"

# Step 3: the verdict; anything but these four results fails. A failure of
# free_inputs or cover_idle counts only if the failed assertion is in the
# miter: in those tasks its only assertions are the equivalence (free_inputs)
# and the idle-data assertion (cover_idle), while the FIFO's own write-side
# rules are assertions of erb_afifo.sv.
miter_failed() { grep -q "summary: *failed assertion .* at mutant5_miter\.sv:" "$work/$1.log" &&
                 ! grep -q "summary: *failed assertion .* at erb_" "$work/$1.log"; }
ok=1
[ "$(status invariant)" = PASS ] || ok=0
[ "$(status prove)" = PASS ] || ok=0
[ "$(status free_inputs)" = FAIL ] && miter_failed free_inputs || ok=0
[ "$(status cover_idle)" = FAIL ] && miter_failed cover_idle || ok=0
if [ $ok = 1 ]; then
    echo "MUTANT5 EQUIVALENT: invariant PASS, prove PASS, free_inputs FAIL as expected, cover_idle reached" | tee -a "$work/summary.txt"
else
    echo "MUTANT5 NOT PROVED" | tee -a "$work/summary.txt"
    exit 1
fi
