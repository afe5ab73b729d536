# ----------------------------------------------------------------------------
# aiger.tcl  The miter as an and-inverter graph for the sequential proof
# ----------------------------------------------------------------------------
# Environment: PROOF_MITER (miter.tcl's RTLIL), PROOF_AIGER (written).
yosys -import

read_rtlil $::env(PROOF_MITER)
hierarchy -top miter
flatten
setundef -undriven -anyseq
chformal -lower

# Gates and plain registers only; sync resets and enables stay logic
techmap
opt -fast -nosdff -nodffe
dffunmap
abc -g AND
opt_clean
write_aiger -zinit -map $::env(PROOF_AIGER).map $::env(PROOF_AIGER)
