#!/bin/bash
# ----------------------------------------------------------------------------
# view_sdc.sh  Constraints for writing and checking the timing views
# ----------------------------------------------------------------------------
# Usage: scripts/view_sdc.sh OUT_DIR [clocks|all] [FILE...]
#
# A timing view counts the clock port's driving cell into every arc, and the
# chip drives the clock pins with its own tree. The view constraints are the
# mode constraints (constraints/*.sdc, or the FILEs given, such as a grade's
# SDC views) with every set_driving_cell line on the clock ports filtered
# out; nothing else changes. The filter fails if it finds no such line, or
# if one is left, so a renamed line cannot pass silently. With "all" every
# driving cell goes, data inputs' too: the view check then compares the
# arcs at the block's pins alone.
set -euo pipefail

out=$1
scope=${2:-clocks}
shift $(( $# < 2 ? $# : 2 ))
if [ $# -eq 0 ]; then
    set -- constraints/*.sdc
fi
rm -rf "$out"
mkdir -p "$out"
cp "$@" "$out/"

# A driving cell on the clock ports: the list variable or a clock port by name
pattern='^[[:space:]]*set_driving_cell\b.*(\$clock_ports|(core_clk|fab_clk|eth_rx_clk|eth_tx_clk|rio_clk)\b)'
if [ "$scope" = all ]; then
    pattern='^[[:space:]]*set_driving_cell\b'
fi

removed=0
for file in "$out"/*.sdc; do
    count=$(grep -cE "$pattern" "$file" || true)
    if [ "$count" -gt 0 ]; then
        sed -i -E "/$pattern/d" "$file"
        removed=$((removed + count))
        echo "view_sdc: $(basename "$file"): $count set_driving_cell line(s) removed ($scope)"
    fi
done
if [ "$removed" -eq 0 ]; then
    echo "view_sdc: FAIL no set_driving_cell line on the clock ports found in $*"
    exit 1
fi
if grep -nE "$pattern" "$out"/*.sdc; then
    echo "view_sdc: FAIL set_driving_cell on a clock port left"
    exit 1
fi
# Every other line is the same as in the source
for file in "$@"; do
    extra=$(diff "$file" "$out/$(basename "$file")" | grep -c '^>' || true)
    if [ "$extra" -ne 0 ]; then
        echo "view_sdc: FAIL $(basename "$file") gained lines"
        exit 1
    fi
done
echo "view_sdc: wrote $out"
