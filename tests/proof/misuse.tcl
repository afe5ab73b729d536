# ----------------------------------------------------------------------------
# misuse.tcl  Netlist of the gate misuse case for the transform's self test
# ----------------------------------------------------------------------------
# Environment: PROOF_JSON (written). Read as elaborate.tcl and extract.tcl
# read the design.
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_slang --keep-hierarchy --top gate_misuse tests/cases/gate_misuse.sv rtl/erb_clkgate.sv
hierarchy -top gate_misuse
flatten
write_json $::env(PROOF_JSON)
