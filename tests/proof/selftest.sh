#!/bin/bash
# ----------------------------------------------------------------------------
# selftest.sh  Fault cases of the gate proof, each expected to fail
# ----------------------------------------------------------------------------
# Usage: tests/proof/selftest.sh RTL FILE 'ENABLE EXPRESSION' UNIT
# Case commit_unreadable runs the proof against a commit that does not
# exist; case enable_short runs it on a copy of RTL whose gate enable in
# FILE lacks its last OR term, where UNIT must fail; case gate_misuse runs
# the gate transform on tests/cases/gate_misuse.sv, which it must refuse
# three times. Exits 0 only when all three fail as they must.
set -uo pipefail
rtl=$1 file=$2 enable=$3 unit=$4
build=$(readlink -f build)
mkdir -p "$build/gate_proof_faults"
status=0

# Case commit_unreadable
tests/faults/expect_fail.sh gate_proof commit_unreadable "$build/gate_proof_faults/commit_unreadable.log" \
    'release 2.0 cannot be read' \
    env PROOF_COMMIT=0000000000000000000000000000000000000000 PROOF_RTL="$rtl" \
        PROOF_WORK="$build/gate_proof_faults/commit_unreadable" tests/proof/run.sh || status=1

# Case enable_short
if tests/proof/fault_copy.sh "$rtl" "$build/gate_proof_faults/enable_short_rtl" "$file" "$enable" \
        > "$build/gate_proof_faults/enable_short_copy.log" 2>&1; then
    sed 's/^/    /' "$build/gate_proof_faults/enable_short_copy.log"
    tests/faults/expect_fail.sh gate_proof enable_short "$build/gate_proof_faults/enable_short.log" \
        "^unit $unit: failed" \
        env PROOF_RTL="$build/gate_proof_faults/enable_short_rtl" \
            PROOF_WORK="$build/gate_proof_faults/enable_short" tests/proof/run.sh || status=1
else
    echo "SELFTEST gate_proof enable_short: MISSED"
    echo "    the fault cannot be made: $(tail -1 "$build/gate_proof_faults/enable_short_copy.log")"
    status=1
fi

# Case gate_misuse: a gated clock used as data, a falling-edge register
# behind a gate, and a register clocked by logic
log=$build/gate_proof_faults/gate_misuse.log
{
    PROOF_JSON=$build/gate_proof_faults/gate_misuse.json yosys -q -c tests/proof/misuse.tcl &&
    python3 tests/proof/gates.py "$build/gate_proof_faults/gate_misuse.json" gate_misuse gate scan_enable \
        "$build/gate_proof_faults/gate_misuse.gate.json" "$build/gate_proof_faults/gate_misuse.report.json"
} > "$log" 2>&1
code=$?
if [ $code -eq 1 ] && grep -q "reaches \$dff .* pin D, not a rising-edge register clock" "$log" &&
   grep -q "reaches \$dff .* pin CLK, not a rising-edge register clock" "$log" &&
   grep -q "register q\[3\] is clocked by derived_clock" "$log"; then
    echo "SELFTEST gate_proof gate_misuse: caught"
    grep "^FAIL" "$log" | sed 's/^/    /'
else
    echo "SELFTEST gate_proof gate_misuse: MISSED (exit $code, see $log)"
    status=1
fi
exit $status
