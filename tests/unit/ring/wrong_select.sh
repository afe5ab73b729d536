#!/bin/bash
# ----------------------------------------------------------------------------
# wrong_select.sh  RTL copy whose 1024x32 ring selects on bit 9
# ----------------------------------------------------------------------------
# Usage: tests/unit/ring/wrong_select.sh RTL OUT
# Copies the folder RTL to OUT and, in OUT/erb_ringram.sv, takes the macro
# select of the 1024x32 organization (define ERB_RING_1024) from address
# bit 9 instead of bit 10, so that each word of one half of the ring shares
# its place with a word of the other. Exits 1 unless exactly the three uses
# of bit 10 (write enable, read enable, read select) change.
set -euo pipefail
rtl=$1 out=$2
rm -rf "$out"
mkdir -p "$out"
cp "$rtl"/*.sv "$rtl/files.f" "$out/"
count=$(grep -c '_address\[10\]' "$out/erb_ringram.sv" || true)
if [ "$count" -ne 3 ]; then
    echo "wrong_select: $count uses of address bit 10 in $rtl/erb_ringram.sv, 3 expected"
    exit 1
fi
sed -i 's/_address\[10\]/_address[9]/g' "$out/erb_ringram.sv"
diff "$rtl/erb_ringram.sv" "$out/erb_ringram.sv" || true
