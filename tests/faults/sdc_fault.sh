#!/bin/bash
# ----------------------------------------------------------------------------
# sdc_fault.sh  One constraint fault in a copy of the constraints
# ----------------------------------------------------------------------------
# Usage: sdc_fault.sh KIND OUT_DIR [VIEW_DIR]
#
# The constraint kinds copy constraints/; crossing_bound_typed copies the
# 133 MHz grade's SDC views from VIEW_DIR.
set -euo pipefail

kind=$1
out=$2
views=${3:-}
rm -rf "$out"
mkdir -p "$out"

# The edit must change the copy, or the case would test good constraints
case $kind in
    name_unmatched|output_unconstrained)
        good=constraints/jota_erb.ports.sdc
        cp constraints/*.sdc "$out/"
        ;;
    crossing_bound_typed)
        good=$views/jota_erb_133.func.sdc
        cp "$views"/jota_erb_133.*.sdc "$out/"
        ;;
    *)
        echo "FAULT unknown kind $kind"
        exit 1
        ;;
esac
bad=$out/$(basename "$good")

case $kind in
    name_unmatched)
        sed -i 's/ahb_hresp irq}/ahb_hresp irq_line}/' "$bad"
        ;;
    output_unconstrained)
        sed -i '/set_output_delay .*ahb_hresp irq}/s/ irq}/}/' "$bad"
        ;;
    crossing_bound_typed)
        # The core_clk to eth_tx_clk bound (u_eth_tx_fifo's pointers) typed
        # for the 120 MHz grade
        sed -i '/-from \[get_clocks {core_clk}\]\\$/{n;s/^\( *-to \[get_clocks {eth_tx_clk}\]\) 7\.5000$/\1 8.3330/}' "$bad"
        ;;
esac
if cmp -s "$good" "$bad"; then
    echo "FAULT $kind: edit found nothing to change"
    exit 1
fi
echo "FAULT $kind: $(diff "$good" "$bad" | grep '^>' | head -2 | tr '\n' ' ')"
