#!/bin/bash
# ----------------------------------------------------------------------------
# selftest.sh  Fault cases of the lockstep run, each expected to fail
# ----------------------------------------------------------------------------
# Usage: tests/lockstep/selftest.sh RTL FILE 'ENABLE EXPRESSION'
# Case commit_unreadable runs the lockstep against a commit that does not
# exist; case enable_short runs it at both core periods on a copy of RTL
# whose gate enable in FILE lacks its last OR term. Exits 0 only when both
# fail as they must.
set -uo pipefail
rtl=$1 file=$2 enable=$3
build=$(readlink -f build)
mkdir -p "$build/lockstep_faults"
status=0

# Case commit_unreadable
tests/faults/expect_fail.sh lockstep commit_unreadable "$build/lockstep_faults/commit_unreadable.log" \
    'release 2.0 cannot be read' \
    env LOCKSTEP_COMMIT=0000000000000000000000000000000000000000 LOCKSTEP_RTL="$rtl" \
        LOCKSTEP_WORK="$build/lockstep_faults/commit_unreadable" tests/lockstep/run.sh || status=1

# Case enable_short
if tests/proof/fault_copy.sh "$rtl" "$build/lockstep_faults/enable_short_rtl" "$file" "$enable" \
        > "$build/lockstep_faults/enable_short_copy.log" 2>&1; then
    sed 's/^/    /' "$build/lockstep_faults/enable_short_copy.log"
    tests/faults/expect_fail.sh lockstep enable_short "$build/lockstep_faults/enable_short.log" \
        'FAIL (LOCKSTEP DIFFERENCE|bench)' \
        env LOCKSTEP_RTL="$build/lockstep_faults/enable_short_rtl" \
            LOCKSTEP_WORK="$build/lockstep_faults/enable_short" tests/lockstep/run.sh || status=1
else
    echo "SELFTEST lockstep enable_short: MISSED"
    echo "    the fault cannot be made: $(tail -1 "$build/lockstep_faults/enable_short_copy.log")"
    status=1
fi
exit $status
