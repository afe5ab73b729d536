#!/bin/bash
# ----------------------------------------------------------------------------
# survivors22_unit.sh  Unit tests for the compact derivative's survivors
# ----------------------------------------------------------------------------
# Usage: tests/mutants/survivors22_unit.sh [--fault]   (from the repository root)
#
# The sign-off's mutants of jota_erb_compact (run so_compact_verify) that
# survive the locked bench, and the test that catches each:
#   mutant 10   the ring memory unit test (tests/unit/ring/run.sh) on a copy
#               of rtl/ with tests/mutants/mutant10_compact.patch: it must
#               end in RING FAIL with RING SELECT errors
#   2, 3, 29,   the same mutants as release 2.1's 2, 3, 29 and 105, in
#   104         units that the define does not reach: make survivors21-unit
#               (tests/mutants/survivors21_unit.sh) must catch every one
#               (90, like release 2.1's 90, mutated a term of the full
#               queue's drain that release 2.4's drain no longer has)
#   5           the same clock-gate mutant as release 2.1's 5, which changes
#               no stream data while valid: its proof
#               (tests/mutants/mutant5_equiv.sh, make mutant5-equiv) must
#               end in MUTANT5 EQUIVALENT
# The ring memory unit test must first pass on rtl/. Prints one SELFTEST
# line a mutant and exits 0 only if every one is caught. With --fault, the
# unchanged RTL also stands as a mutant ("mutantnone"), which must give a
# MISSED line and exit 1. Builds and logs go to build/survivors22_unit/
# (build/survivors22_unit_fault/ with --fault).

set -uo pipefail
work=build/survivors22_unit
[ "${1:-}" = "--fault" ] && work=build/survivors22_unit_fault
work=$(realpath -m "$work")
status=0

# mutant and patch, for the ring memory unit test
mutants=("10 tests/mutants/mutant10_compact.patch")
if [ "${1:-}" = "--fault" ]; then
    mutants+=("none -")
fi

rm -rf "$work"
mkdir -p "$work"

# Step 1: the ring memory unit test passes on the RTL. Nothing else is
# judged when it doesn't.
if ! RING_WORK=$work/rtl tests/unit/ring/run.sh > "$work/rtl.log" 2>&1; then
    echo "SELFTEST rtl unit: MISSED (the ring memory unit test fails on rtl/, see $work/rtl.log)"
    exit 1
fi
echo "rtl        ring memory unit test: $(tail -n 1 "$work/rtl.log")"

# Step 2: each mutant of the ring memory fails the unit test on a wrong
# macro enable. A failure without one, such as a build error, is no catch.
for entry in "${mutants[@]}"; do
    read -r number patch <<< "$entry"
    folder=$work/mutant$number
    mkdir -p "$folder/rtl"
    cp rtl/*.sv rtl/files.f "$folder/rtl/"
    if [ "$patch" != - ] && ! patch -s -p1 -d "$folder" < "$patch"; then
        echo "SELFTEST mutant$number unit: MISSED (the patch does not apply)"
        status=1
        continue
    fi
    RING_RTL=$folder/rtl RING_WORK=$folder/ring tests/unit/ring/run.sh > "$folder/ring.log" 2>&1
    code=$?
    if [ $code -eq 0 ] || ! grep -q "RING SELECT [1-9]" "$folder/ring.log"; then
        echo "SELFTEST mutant$number unit: MISSED (exit $code, no RING SELECT error, see $folder/ring.log)"
        status=1
        continue
    fi
    echo "mutant$number ring memory unit test: $(tail -n 1 "$folder/ring.log")"
    echo "    $(grep -m1 '^seed' "$folder/ring.log" | cut -c1-240)"
    echo "    $(grep -m1 'BENCH FAIL' "$folder/ring.log" | sed 's/^ *//')"
    echo "SELFTEST mutant$number unit: caught by the macro enable check"
done

# Step 3: the survivors shared with release 2.1, by that release's tests
if tests/mutants/survivors21_unit.sh > "$work/survivors21.log" 2>&1; then
    grep '^SELFTEST' "$work/survivors21.log" | sed 's/^SELFTEST /SELFTEST release 2.1 /'
else
    echo "SELFTEST release 2.1 survivors: MISSED (make survivors21-unit fails, see $work/survivors21.log)"
    status=1
fi

# Step 4: mutant 5's proof
if MUTANT5_WORK=$work/mutant5 tests/mutants/mutant5_equiv.sh > "$work/mutant5.log" 2>&1 &&
   grep -q '^MUTANT5 EQUIVALENT' "$work/mutant5.log"; then
    echo "SELFTEST mutant5 proof: $(grep -m1 '^MUTANT5 EQUIVALENT' "$work/mutant5.log")"
else
    echo "SELFTEST mutant5 proof: MISSED (see $work/mutant5.log)"
    status=1
fi

exit $status
