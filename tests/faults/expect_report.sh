#!/bin/bash
# ----------------------------------------------------------------------------
# expect_report.sh  Run one report on a changed input and judge it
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

# The report must run and state the change that the input carries
evidence=$(grep -m1 -E "$pattern" "$log" || true)
if [ "$status" -eq 0 ] && [ -n "$evidence" ]; then
    echo "SELFTEST $check $case_name: caught"
    echo "    ${evidence:0:160}"
    exit 0
fi
echo "SELFTEST $check $case_name: MISSED"
if [ "$status" -ne 0 ]; then
    echo "    exit $status: $(grep -m1 -E 'FAIL|Error|error' "$log" | cut -c1-140)"
else
    echo "    exit 0 without stating the change: $(tail -1 "$log" | cut -c1-140)"
fi
exit 1
