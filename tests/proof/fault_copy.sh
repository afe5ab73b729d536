#!/bin/bash
# ----------------------------------------------------------------------------
# fault_copy.sh  Copy of release 2.1's RTL with one gate enable short
# ----------------------------------------------------------------------------
# Usage: tests/proof/fault_copy.sh RTL OUT FILE 'ENABLE EXPRESSION'
# Copies the folder RTL to OUT and drops the last OR term of that enable in
# OUT/FILE (tests/proof/enable_short.py). Exits 1 when the term is not there.
set -euo pipefail
rtl=$1 out=$2 file=$3 enable=$4
rm -rf "$out"
mkdir -p "$out"
cp "$rtl"/*.sv "$rtl/files.f" "$out/"
python3 "$(dirname "$0")/enable_short.py" "$out/$file" "$enable"
