#!/bin/bash
# ----------------------------------------------------------------------------
# bench_mutant.sh  The top-level bench on a mutant's copy of the RTL
# ----------------------------------------------------------------------------
# Usage (from the repository root):
#   tests/mutants/bench_mutant.sh PATCH|none "PLUSARGS" [PERIOD_NS]
# e.g. tests/mutants/bench_mutant.sh tests/mutants/mutant90.patch "+test=slots" 8.333
#
# Builds tb/files.f with Verilator on a copy of rtl/ with PATCH applied (none:
# the RTL as it is) and runs one bench run with PLUSARGS and +period_ns
# (8.333 by default). LEVEL selects the layout level's ring macro model and
# defines (tests/level.sh). The build is kept per patch and level and is
# rebuilt when the bench, the model or the patched RTL changes (content hash).
# Prints one line:
#   BENCH_MUTANT caught  PATCH PLUSARGS: first ERROR line      (exit 0)
#   BENCH_MUTANT missed  PATCH PLUSARGS: BENCH PASS            (exit 1)
#   BENCH_MUTANT broken  PATCH PLUSARGS: reason                (exit 2)
# A run that fails without an ERROR line, or hangs until the watchdog, counts
# as caught only when its log ends in BENCH FAIL; a crash or a build error is
# "broken", never a catch. With PATCH none, "missed" is the expected verdict.
# Builds and logs go to build/bench_mutant/ (BENCH_MUTANT_WORK overrides).

set -uo pipefail
patch_file=${1:?patch or none}
plusargs=${2:?plusargs}
period=${3:-8.333}
. tests/level.sh || exit 2

name=$(basename "$patch_file" .patch)
work=${BENCH_MUTANT_WORK:-build/bench_mutant}/${name}$level_suffix
mkdir -p "$work"
work=$(realpath "$work")

# Step 1: the mutant's copy of the RTL (always fresh, so that a changed patch
# or RTL is taken)
rm -rf "$work/src"
mkdir -p "$work/src/rtl"
cp rtl/*.sv rtl/files.f "$work/src/rtl/"
if [ "$patch_file" != none ]; then
    if ! patch -s -p1 -d "$work/src" < "$patch_file"; then
        echo "BENCH_MUTANT broken  $patch_file $plusargs: the patch does not apply"
        exit 2
    fi
fi

# Step 2: build when the inputs' hash moved (bench, model, RTL copy, level)
hash=$(cat tb/jota_erb_tb.sv model/erb_ref_pkg.sv tb/*.svh "$work"/src/rtl/* 2>/dev/null |
       { cat; echo "$level_defines $level_models"; } | sha256sum | cut -c1-16)
if [ ! -x "$work/obj/Vjota_erb_tb" ] || [ "$(cat "$work/hash" 2>/dev/null)" != "$hash" ]; then
    rm -rf "$work/obj"
    sed "s#^-f rtl/files.f#-f $work/src/rtl/files.f#" tb/files.f > "$work/files.f"
    sed "s#^rtl/#$work/src/rtl/#" "$work/src/rtl/files.f" > "$work/src/rtl/files.f.tmp" &&
        mv "$work/src/rtl/files.f.tmp" "$work/src/rtl/files.f"
    if ! verilator --binary --timing -j ${BENCH_MUTANT_JOBS:-3} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL$level_defines \
            --timescale 1ns/1ps -Itb -Mdir "$work/obj" --top-module jota_erb_tb $level_models \
            -f "$work/files.f" > "$work/build.log" 2>&1; then
        echo "BENCH_MUTANT broken  $patch_file $plusargs: build failed, see $work/build.log"
        exit 2
    fi
    echo "$hash" > "$work/hash"
fi

# Step 3: one run
tag=$(echo "$plusargs $period" | tr -c 'A-Za-z0-9.=\n' '_' )
log=$work/run_$tag.log
start=$(date +%s)
timeout 600 "$work/obj/Vjota_erb_tb" $plusargs +period_ns=$period > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
# The bench's last BENCH line is its verdict (Verilator prints its own
# statistics after it)
last=$(grep '^BENCH ' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "BENCH_MUTANT missed  $patch_file $plusargs at $period ns: BENCH PASS ($seconds s, $log)"
    exit 1
fi
if grep -q "BENCH FAIL" "$log"; then
    first=$(grep -m 1 "^ERROR" "$log" || grep -m 1 "BENCH FAIL" "$log")
    echo "BENCH_MUTANT caught  $patch_file $plusargs at $period ns: ${first:0:1000} ($seconds s, $log)"
    exit 0
fi
echo "BENCH_MUTANT broken  $patch_file $plusargs at $period ns: exit $code, last BENCH line '${last:0:200}' ($log)"
exit 2
