#!/bin/bash
# ----------------------------------------------------------------------------
# power_groups_fault.sh  Bad copies of the cut-down power run
# ----------------------------------------------------------------------------
# Usage: power_groups_fault.sh CASE OUT_FOLDER
set -euo pipefail

case_name=$1
out=$2
rm -rf "$out"
mkdir -p "$(dirname "$out")"
cp -r tests/cases/power_groups "$out"

case $case_name in
    activity_line_garbled)
        # one table line loses its closing brace
        sed -i '4s/}$//' "$out/activity/activity.tcl" ;;
    flop_without_activity)
        sed -i '/u_queue.entry_q\\\[2\\\]\\\[1\\\].*\.Q)/d' "$out/activity/activity.tcl" ;;
    instances_line_short)
        sed -i '5s/\t[^\t]*$//' "$out/power/instances.tsv" ;;
    netlist_missing)
        rm "$out/layout/final.v" ;;
    *)
        echo "power_groups_fault: FAIL unknown case $case_name"
        exit 1 ;;
esac
