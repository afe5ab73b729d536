#!/bin/bash
# ----------------------------------------------------------------------------
# run_flush.sh  Gate-level scan flush of a final netlist in Verilator
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
chain_log=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$work"

# Cell models from Liberty; the SRAMs stay empty, as shift never reads them
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
macros=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u | sed "s|.*|$sram/lib/&_typ_1p20V_25C.lib|" | tr '\n' ' ')
yosys -q -p "read_liberty -lib $macros; write_verilog -blackboxes -noattr $work/macros.v"

# Instance of the top: clock ports on the test clock, shift mode held,
# every other input low
python3 - "$netlist" "$work/dut_instance.svh" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
name, body = module.group(1), module.group(3)
lines = []
for direction, width, port in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([\w$]+)\s*;", body, re.M):
    if port.endswith("_clk"):
        value = "test_clock"
    elif port in ("rst_n", "test_mode", "scan_en"):
        value = "1'b1"
    elif port == "scan_in":
        value = "scan_data_in"
    elif port == "scan_out":
        value = "scan_data_out"
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    lines.append(f"    .{port}({value})")
open(sys.argv[2], "w").write(f"{name} dut (\n" + ",\n".join(lines) + "\n);\n")
PYTHON

# Chain lengths from the chain report
chains=$(grep -c '^chain *[0-9]*: *[0-9]* registers' "$chain_log")
longest=$(sed -n 's/^chain *[0-9]*: *\([0-9]*\) registers.*/\1/p' "$chain_log" | sort -n | tail -1)
lengths=$(sed -n 's/^chain *\([0-9]*\): *\([0-9]*\) registers.*/+length\1=\2/p' "$chain_log")
if [ "$chains" -eq 0 ]; then
    echo "no chains in $chain_log"
    exit 1
fi

# Unused spare flops are on no chain; those in use are on the chain
# report's chains like any other register
echo "scan flush: $(grep -cE '^\s*sg13g2_s?df\w*\s+spare_' "$netlist" || true) spare registers (spare_*) in the netlist, $(sed -n 's/^spare registers in use, on chains: \([0-9]*\).*/\1/p' "$chain_log") of them in use and on chains"

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    -DCHAINS=$chains -DLONGEST=$((longest + 16)) -I"$work" \
    --top-module scan_flush_tb -Mdir "$work/obj" \
    "$here/scan_flush_tb.sv" "$here/sg13g2_slgcp_1.v" "$work/cells.v" "$work/macros.v" "$netlist" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 $lengths
