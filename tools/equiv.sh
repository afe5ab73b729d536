#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh  Equivalence of a flow netlist against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh NETLIST.v   (from the repository root)
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.

set -euo pipefail
netlist=$(readlink -f "$1")
root=$(pwd)
# EQUIV_SOURCES holds rtl/files.f of another copy of the RTL (an ECO's)
sources=$(readlink -f "${EQUIV_SOURCES:-.}")
work=$(readlink -f build)/${EQUIV_WORK:-equiv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# The layout level's two-port master and RTL defines (make exports them;
# jota_erb's by default)
window=${WINDOW_MASTER:-RM_IHPSG13_2P_512x32_c2_bm_bist}
defines=$(for define in ${RTL_DEFINES:-}; do printf -- '-D %s ' "$define"; done)
rm -rf "$work"
mkdir -p "$work/in"

# Reference
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist: both sides drop them.
gatesyn ref --top jota_erb \
    --lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $kit/sg13g2_sram/lib/${window}_slow_1p08V_125C.lib \
    --lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    --remove-port scan_out $defines \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    $(sed -e "s|^|$sources/|" "$sources/rtl/files.f")

# Netlist without scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', text, flags=re.M)
head_end = text.index(');')
head = text[:head_end]
names = [n.strip() for n in head[head.index('(') + 1:].split(',')]
head = head[:head.index('(') + 1] + ', '.join(n for n in names if n != 'scan_out')
text = head + text[head_end:]
text = re.sub(r'^\s*assign\s+scan_out\b[^;]*;\s*$', '', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

# Job
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'jota_erb'
verilog_design2_top: 'jota_erb'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/${window}_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, fab_clk, eth_rx_clk, eth_tx_clk, rio_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
YAML

# Synthesis stages guide the search; nothing in them is believed.
stages=$(dirname "$netlist")/stages
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# Spare registers drive nothing, so no compare point reaches them; the
# count says what the proof leaves out.
spares=$(grep -cE '^\s*sg13g2_s?df\w*\s+spare_' "$work/in/net.v" || true)
echo "equiv: $spares spare registers (spare_*) in the netlist, left out of every compare point as they drive nothing"

cd "$work"
eqcheck --config job.yaml
