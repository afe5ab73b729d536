#!/bin/bash
# ----------------------------------------------------------------------------
# sdc_fault.sh  One constraint fault in a copy of the constraints
# ----------------------------------------------------------------------------
set -euo pipefail

kind=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
cp constraints/*.sdc "$out/"
ports=$out/jota_erb.ports.sdc

# The edit must change the copy, or the case would test good constraints
case $kind in
    name_unmatched)
        sed -i 's/ahb_hresp irq}/ahb_hresp irq_line}/' "$ports"
        ;;
    output_unconstrained)
        sed -i '/set_output_delay .*ahb_hresp irq}/s/ irq}/}/' "$ports"
        ;;
    *)
        echo "FAULT unknown kind $kind"
        exit 1
        ;;
esac
if cmp -s constraints/jota_erb.ports.sdc "$ports"; then
    echo "FAULT $kind: edit found nothing to change"
    exit 1
fi
echo "FAULT $kind: $(diff constraints/jota_erb.ports.sdc "$ports" | grep '^>' | head -2 | tr '\n' ' ')"
