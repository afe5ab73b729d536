# ----------------------------------------------------------------------------
# miter.tcl  Miter of one proof unit for the induction proof from reset
# ----------------------------------------------------------------------------
# Environment: PROOF_GOLD, PROOF_GATE (miter_prep.py's netlists, with the
# paired registers as outputs), PROOF_MITER (RTLIL written),
# PROOF_MULTICLOCK (1 where the unit has more than one clock).
yosys -import

read_json $::env(PROOF_GOLD)
read_json $::env(PROOF_GATE)

# Inputs of the same name are shared, so the initial values of registers
# without reset are free but equal in both releases
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Several clocks tick independently; one clock steps with the solver
if {$::env(PROOF_MULTICLOCK)} {
    clk2fflogic
} else {
    async2sync
}
write_rtlil $::env(PROOF_MITER)
