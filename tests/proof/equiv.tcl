# ----------------------------------------------------------------------------
# equiv.tcl  Register-matched equivalence of one proof unit
# ----------------------------------------------------------------------------
# Environment: PROOF_GOLD (release 2.0's unit, module gold), PROOF_GATE
# (release 2.1's, module gate), PROOF_STATUS (equiv_status output).
yosys -import

read_json $::env(PROOF_GOLD)
read_json $::env(PROOF_GATE)

# Both releases reset alike, so the asynchronous resets are compared as
# part of each register's next state
async2sync

# Pairs by name: only ports and registers have names left
equiv_make gold gate equiv
hierarchy -top equiv

# Induction over all pairs at once: every pair equal in one cycle gives
# every pair equal in the next
equiv_simple
equiv_induct
tee -o $::env(PROOF_STATUS) equiv_status
