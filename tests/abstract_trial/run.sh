#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Abstract trial: route two copies and judge the result
# ----------------------------------------------------------------------------
# Usage: run.sh ABSTRACT.lef NAME   (LAYOUT_RUN from tools/tools.mk)
set -uo pipefail

lef=$1
name=$2
out=build/abstract_trial/$name
layout_run=${LAYOUT_RUN:?LAYOUT_RUN is set by the Makefile}

if [ ! -s "$lef" ]; then
    echo "abstract trial $name: FAIL no abstract at $lef"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
cp "$lef" "$out/jota_erb.lef"

# Route
TRIAL_LEF=$out/jota_erb.lef TRIAL_OUT=$out $layout_run tests/abstract_trial/trial.tcl > "$out/trial.log" 2>&1
status=$?
grep '^trial:' "$out/trial.log"
if [ "$status" -ne 0 ] || [ ! -s "$out/result.txt" ]; then
    echo "abstract trial $name: FAIL the router's run ended with status $status ($out/trial.log)"
    exit 1
fi

# Judge
# Every figure must be in the result; a missing one fails like a miss.
failed=0
value() {
    awk -v key="$1" '$1 == key { print $2 }' "$out/result.txt"
}
for key in pins unwired opens markers antennas; do
    if ! [[ "$(value $key)" =~ ^[0-9]+$ ]]; then
        echo "abstract trial $name: FAIL no figure '$key' in $out/result.txt"
        failed=1
    fi
done
[ "$failed" -eq 0 ] || exit 1

if [ "$(value pins)" -eq 0 ]; then
    echo "abstract trial $name: FAIL no signal pin found in the abstract"
    failed=1
fi
for key in unwired opens; do
    if [ "$(value $key)" -ne 0 ]; then
        echo "abstract trial $name: FAIL $(value $key) $key nets"
        grep -E 'has no wire|open' "$out/trial.log" | head -5 | sed 's/^/    /'
        failed=1
    fi
done
if [ "$(value markers)" -ne 0 ]; then
    echo "abstract trial $name: FAIL $(value markers) router markers ($out/route_drc.rpt)"
    awk '/^violation type:/ { kind = $3 } /srcs:/ { sources = $2 } /bbox/ { print kind, $NF, sources }' \
        "$out/route_drc.rpt" | head -5 | sed 's/^/    /'
    failed=1
fi
if [ "$(value antennas)" -ne 0 ]; then
    echo "abstract trial $name: FAIL $(value antennas) antenna violations ($out/antenna.rpt)"
    awk '/^Net:/ { net = $2 } /VIOLATED/ { print net }' "$out/antenna.rpt" | sort -u \
        | head -20 | sed 's/^/    /'
    failed=1
fi

echo "abstract trial $name: $(tr '\n' ' ' < "$out/result.txt")"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "abstract trial $name: PASS"
