# ----------------------------------------------------------------------------
# elaborate.tcl  Elaborate one release of the RTL for the gate proof
# ----------------------------------------------------------------------------
# Environment: PROOF_SOURCES (folder holding files.f and the RTL files, with
# paths as files.f gives them), PROOF_JSON (netlist written).
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit cells as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# RTL with its hierarchy
# Assertions are left out: they add no logic that an output or register
# sees. Arrays stay registers: a memory written through several gated
# clocks would not map back to registers.
cd $::env(PROOF_SOURCES)
set handle [open files.f]
set files [split [string trim [read $handle]] "\n"]
close $handle
read_slang --ignore-assertions --no-implicit-memories --keep-hierarchy --top jota_erb {*}$files
hierarchy -top jota_erb

# Any memory left becomes registers, so that every state bit has a name
memory -nomap
memory_map

write_json $::env(PROOF_JSON)
