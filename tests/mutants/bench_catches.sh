#!/bin/bash
# ----------------------------------------------------------------------------
# bench_catches.sh  Each new check of the top-level bench on its bad input
# ----------------------------------------------------------------------------
# Usage (from the repository root):
#   tests/mutants/bench_catches.sh [--fault] [LIST]
#
# LIST (tests/mutants/bench_catches.txt by default) has one case a line:
#   LEVEL  PATCH  PERIOD_NS  "PLUSARGS"  WORDS...
# PATCH is a patch of rtl/ (tests/mutants/*.patch, tests/faults/bench/*.patch)
# or 'none' for the RTL as it is. A case with a patch must end in BENCH FAIL
# with an ERROR line that holds WORDS (a plain text, the check's own words);
# a case with 'none' must end in BENCH PASS (WORDS is '-'). Each case runs
# tests/mutants/bench_mutant.sh, so a build error or a crash is never a
# catch. Up to BENCH_CATCHES_JOBS cases (default 4) run at once, each build
# with 3 threads. Prints one line a case and a verdict line:
#   BENCH_CATCHES PASS  N cases as expected
#   BENCH_CATCHES FAIL  K of N cases not as expected
# With --fault, the list's own cases are left out and one case stands
# alone: the RTL as it is, expected to be caught by the +test=slots run. It
# must be reported as not as expected, and the script then exits 1 (one
# build instead of the list's two dozen).
# Logs go to build/bench_catches/ (build/bench_catches_fault/ with --fault),
# builds to builds/ in that folder.

set -uo pipefail
fault=0
if [ "${1:-}" = "--fault" ]; then fault=1; shift; fi
list=${1:-tests/mutants/bench_catches.txt}
work=build/bench_catches
[ $fault -eq 1 ] && work=build/bench_catches_fault
jobs=${BENCH_CATCHES_JOBS:-4}

if [ ! -s "$list" ]; then
    echo "BENCH_CATCHES FAIL  no case list $list"
    exit 1
fi
# Results start empty; the builds are kept, since tests/mutants/bench_mutant.sh
# rebuilds one whenever the content hash of its bench, model, patched RTL
# or level moves
find "$work" -mindepth 1 -maxdepth 1 ! -name builds -exec rm -rf {} + 2>/dev/null
mkdir -p "$work"

# Step 1: the cases, one a line, without comments
grep -v '^[[:space:]]*\(#\|$\)' "$list" > "$work/cases.txt"
if [ $fault -eq 1 ]; then
    echo 'jota_erb none 8.333 "+test=slots" the RTL as it is' > "$work/cases.txt"
    echo "jota_erb none 8.333 +test=slots is expected caught (fault case)" > "$work/fault_case.txt"
fi

# Step 2: one case. Builds of one patch and level share a folder, so the
# cases of a patch run one after the other (the first builds).
run_case() {
    local number=$1 line=$2
    local level patch period plusargs words expected out verdict
    level=$(echo "$line" | awk '{print $1}')
    patch=$(echo "$line" | awk '{print $2}')
    period=$(echo "$line" | awk '{print $3}')
    plusargs=$(echo "$line" | sed 's/^[^"]*"\([^"]*\)".*$/\1/')
    words=$(echo "$line" | sed 's/^[^"]*"[^"]*"[[:space:]]*//')
    if [ "$patch" = none ] && [ "$words" = - ]; then expected=missed; else expected=caught; fi
    if [ -z "$plusargs" ] || [ "$plusargs" = "$line" ] || [ -z "$words" ]; then
        echo "case $number: NOT AS EXPECTED (unreadable line: $line)"
        return
    fi
    out=$(LEVEL=$level BENCH_MUTANT_WORK=$work/builds tests/mutants/bench_mutant.sh "$patch" "$plusargs" "$period" 2>&1 | tail -n 1)
    verdict=$(echo "$out" | awk '{print $2}')
    if [ "$expected" = missed ] && [ "$verdict" = missed ]; then
        echo "case $number: as expected, passes: $level $patch $period $plusargs"
    elif [ "$expected" = caught ] && [ "$verdict" = caught ] && echo "$out" | grep -qF -- "$words"; then
        echo "case $number: as expected, caught: $level $patch $period $plusargs: ${out#*ns: }"
    else
        echo "case $number: NOT AS EXPECTED (want $expected with '$words'): $out"
    fi
}
export -f run_case
export work

# Step 3: the cases of each patch and level in order, patches side by side
awk '{print $1" "$2}' "$work/cases.txt" | sort -u > "$work/groups.txt"
while read -r level patch; do
    key=$(echo "$level $patch" | tr -c 'A-Za-z0-9_.\n' '_')
    n=0
    : > "$work/group_$key.sh"
    while IFS= read -r line; do
        n=$((n + 1))
        set -- $line
        if [ "$1" = "$level" ] && [ "$2" = "$patch" ]; then
            printf 'run_case %d %q\n' "$n" "$line" >> "$work/group_$key.sh"
        fi
    done < "$work/cases.txt"
    echo "$work/group_$key.sh"
done < "$work/groups.txt" |
    xargs -P "$jobs" -I{} bash -c 'bash {} > {}.out 2>&1'

cat "$work"/group_*.sh.out | sort -n -k2 > "$work/results.txt"
cat "$work/results.txt"
total=$(wc -l < "$work/cases.txt")
done_cases=$(grep -c '^case ' "$work/results.txt")
bad=$(grep -c 'NOT AS EXPECTED' "$work/results.txt")
if [ "$done_cases" -ne "$total" ]; then
    echo "BENCH_CATCHES FAIL  $((total - done_cases)) of $total cases gave no result"
    exit 1
fi
if [ "$bad" -ne 0 ]; then
    echo "BENCH_CATCHES FAIL  $bad of $total cases not as expected"
    exit 1
fi
echo "BENCH_CATCHES PASS  $total cases as expected"
