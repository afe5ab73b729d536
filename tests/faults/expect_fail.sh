#!/bin/bash
# ----------------------------------------------------------------------------
# expect_fail.sh  Run one check on a bad input and judge it
# ----------------------------------------------------------------------------
set -uo pipefail

check=$1
case_name=$2
log=$3
pattern=$4
shift 4
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

# A failure that does not name the fault, such as a missing input, is no catch
failed=0
if [ "$status" -ne 0 ] || grep -qE '(^|[ :])FAIL' "$log"; then
    failed=1
fi
evidence=$(grep -m1 -E "$pattern" "$log" || true)

if [ "$failed" -eq 1 ] && [ -n "$evidence" ]; then
    echo "SELFTEST $check $case_name: caught"
    echo "    ${evidence:0:160}"
    exit 0
fi
echo "SELFTEST $check $case_name: MISSED"
if [ "$failed" -eq 1 ]; then
    echo "    exit $status without naming the fault: $(grep -m1 -E 'FAIL|Error|error' "$log" | cut -c1-140)"
else
    echo "    exit $status, the check passed on the bad input"
fi
exit 1
