#!/bin/bash
# ----------------------------------------------------------------------------
# unit.sh  Gate transform, equivalence and sequential proof of one unit
# ----------------------------------------------------------------------------
# Usage: unit.sh WORK INSTANCE OLD_MODULE NEW_MODULE OLD_TIED NEW_TIED
# Writes WORK/units/INSTANCE/result.txt; exits 0 only when the unit is proven.
set -uo pipefail
here=$(dirname "$(readlink -f "$0")")
work=$1 instance=$2 old_module=$3 new_module=$4 old_tied=$5 new_tied=$6
dir=$work/units/$instance
mkdir -p "$dir"
export TMPDIR=/tmp
timeout=${PROOF_TIMEOUT:-900}
[ "$old_tied" = - ] && old_tied=
[ "$new_tied" = - ] && new_tied=

# Gates read as load enables, test inputs at 0
python3 "$here/gates.py" "$work/old_units/$instance.json" "$old_module" gold "$old_tied" \
    "$dir/gold.json" "$dir/gold.report.json" > "$dir/gates.log" 2>&1
python3 "$here/gates.py" "$work/new_units/$instance.json" "$new_module" gate "$new_tied" \
    "$dir/gate.json" "$dir/gate.report.json" >> "$dir/gates.log" 2>&1

# Arrays written element by element in both releases, paired element for
# element whatever order their flattened nets have
python3 "$here/arrays.py" "$dir/gold.json" "$dir/gate.json" >> "$dir/gates.log" 2>&1 || {
    echo "unit $instance: failed (arrays.py could not rewrite the netlists, see $dir/gates.log)" > "$dir/result.txt"
    exit 1
}

# Register-matched equivalence
PROOF_GOLD=$dir/gold.json PROOF_GATE=$dir/gate.json PROOF_STATUS=$dir/equiv_status.txt \
    timeout "$timeout" yosys -q -l "$dir/equiv.log" -c "$here/equiv.tcl" > /dev/null 2>&1

# Sequential proof from reset, where register matching leaves a register
# open or release 2.1 has registers of its own (registered enables)
own_registers=$(python3 -c 'import json, sys; gold, gate = (json.load(open(p))["registers"] for p in sys.argv[1:3]); print(len(set(gate) - set(gold)))' \
    "$dir/gold.report.json" "$dir/gate.report.json" 2> /dev/null || echo unknown)
sequential=not-run
if [ "$own_registers" != 0 ] || ! grep -qs "Equivalence successfully proven" "$dir/equiv_status.txt"; then
    sequential="undecided (no miter)"
    if multiclock=$(python3 "$here/miter_prep.py" "$dir/gold.json" "$dir/gate.json" \
            "$dir/gold.report.json" "$dir/gate.report.json" "$dir/miter" 2> "$dir/miter_prep.log") &&
       PROOF_GOLD=$dir/miter/gold.json PROOF_GATE=$dir/miter/gate.json PROOF_MITER=$dir/miter/miter.il \
            PROOF_MULTICLOCK=$multiclock yosys -q -l "$dir/miter.log" -c "$here/miter.tcl" > /dev/null 2>&1 &&
       PROOF_MITER=$dir/miter/miter.il PROOF_AIGER=$dir/miter/miter.aig \
            yosys -q -l "$dir/aiger.log" -c "$here/aiger.tcl" > /dev/null 2>&1; then
        # A bounded search from reset first, which finds a short
        # counterexample in seconds; then abc's sequential equivalence:
        # latch correspondence and k-step induction
        # abc leaves files in its working folder, so it runs in the unit's
        cd "$dir/miter" || exit 1
        timeout 120 yosys-abc -c "read_aiger miter.aig; bmc3 -F 32 -T 60" > "$dir/bmc.log" 2>&1
        if line=$(grep -m1 "was asserted in frame" "$dir/bmc.log"); then
            echo "$line" > "$dir/dprove.log"
            code=1
        else
            timeout "$timeout" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" \
                > "$dir/dprove.log" 2>&1
            code=$?
        fi
        if grep -q "Networks are equivalent" "$dir/dprove.log"; then
            sequential=proven
        elif line=$(grep -m1 -E "NOT EQUIVALENT|was asserted in frame" "$dir/dprove.log"); then
            sequential="failed ($line)"
        elif [ $code -eq 124 ]; then
            sequential="undecided (time-out after $timeout s)"
        else
            sequential="undecided ($(grep -m1 -iE "undecided|error" "$dir/dprove.log" || echo "exit $code, no verdict"))"
        fi
    fi
fi

python3 "$here/report.py" "$instance" "$dir/gold.report.json" "$dir/gate.report.json" \
    "$dir/equiv_status.txt" "$sequential" "$dir/result.txt" > /dev/null 2> "$dir/report.log" || {
    [ -s "$dir/result.txt" ] || echo "unit $instance: failed ($(tail -1 "$dir/report.log"))" > "$dir/result.txt"
    exit 1
}
