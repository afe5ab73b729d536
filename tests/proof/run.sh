#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Proof of the clock gates of release 2.1 against release 2.0
# ----------------------------------------------------------------------------
# Usage: tests/proof/run.sh   (from the repository root)
# PROOF_COMMIT (c583a53) names release 2.0, PROOF_RTL (rtl) the folder of
# release 2.1's RTL, PROOF_WORK (build/gate_proof) the output folder.
# Exits 0 only when every unit is proven; prints GATE PROOF PASS or FAIL.
set -uo pipefail
here=$(dirname "$(readlink -f "$0")")
commit=${PROOF_COMMIT:-c583a53}
rtl=${PROOF_RTL:-rtl}
work=$(realpath -m "${PROOF_WORK:-build/gate_proof}")
export TMPDIR=/tmp
start=$(date +%s)

verdict() {
    echo "$1" | tee -a "$work/summary.txt"
    echo "gate proof: $(( $(date +%s) - start )) s" | tee -a "$work/summary.txt"
    [ "$1" = "GATE PROOF PASS" ]
    exit $?
}

rm -rf "$work"
mkdir -p "$work/old/rtl" "$work/new/rtl" "$work/old_units" "$work/new_units"
: > "$work/summary.txt"

# Release 2.0 from git; a missing commit or file fails the proof
if ! git rev-parse -q --verify "$commit^{commit}" > /dev/null; then
    echo "FAIL release 2.0 cannot be read: no commit $commit" | tee -a "$work/summary.txt"
    verdict "GATE PROOF FAIL"
fi
if ! git show "$commit:rtl/files.f" > "$work/old/files.f" 2> "$work/fetch.log"; then
    echo "FAIL release 2.0 cannot be read: $(head -1 "$work/fetch.log")" | tee -a "$work/summary.txt"
    verdict "GATE PROOF FAIL"
fi
for file in $(cat "$work/old/files.f"); do
    if ! git show "$commit:$file" > "$work/old/$file" 2>> "$work/fetch.log"; then
        echo "FAIL release 2.0 cannot be read: $file at $commit" | tee -a "$work/summary.txt"
        verdict "GATE PROOF FAIL"
    fi
done

# The mends of release 2.4 on release 2.0's copy (tests/proof/mends, in
# name order): they change function on purpose, so the reference carries
# them and the proof still reads every clock gate as a load enable. A patch
# that does not apply fails the proof.
for mend in $(ls "$here"/mends/*.patch 2> /dev/null | sort); do
    if ! patch -s -p1 -d "$work/old" < "$mend" >> "$work/fetch.log" 2>&1; then
        echo "FAIL mend $(basename "$mend") does not apply to release 2.0" | tee -a "$work/summary.txt"
        verdict "GATE PROOF FAIL"
    fi
    echo "release 2.0 with mend $(basename "$mend")" | tee -a "$work/summary.txt"
done

# Release 2.1 from the working tree (or the folder given)
cp "$rtl/files.f" "$work/new/files.f"
for file in $(cat "$work/new/files.f"); do
    cp "$rtl/$(basename "$file")" "$work/new/$file" || verdict "GATE PROOF FAIL"
done
if [ "$rtl" = rtl ]; then
    source_name="rtl at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl || echo ' with changes')"
else
    source_name="folder $rtl"
fi
echo "release 2.0: $commit ($(git rev-parse --short "$commit")); release 2.1: $source_name" \
    | tee -a "$work/summary.txt"

# Both releases elaborated side by side
for side in old new; do
    PROOF_SOURCES=$work/$side PROOF_JSON=$work/$side.json \
        yosys -q -l "$work/elaborate_$side.log" -c "$here/elaborate.tcl" > /dev/null 2>&1 &
done
wait -n || failed=1
wait -n || failed=1
if [ -n "${failed:-}" ] || [ ! -s "$work/old.json" ] || [ ! -s "$work/new.json" ]; then
    echo "FAIL elaboration, see $work/elaborate_*.log" | tee -a "$work/summary.txt"
    verdict "GATE PROOF FAIL"
fi

# Modules that changed, by file
: > "$work/changed.txt"
for file in $(sort -u "$work/old/files.f" "$work/new/files.f"); do
    if ! cmp -s "$work/old/$file" "$work/new/$file"; then
        cat "$work/old/$file" "$work/new/$file" 2> /dev/null |
            sed -nE 's/^\s*module\s+([A-Za-z0-9_]+).*/\1/p' >> "$work/changed.txt"
    fi
done
sort -u -o "$work/changed.txt" "$work/changed.txt"
echo "changed modules: $(tr '\n' ' ' < "$work/changed.txt")" | tee -a "$work/summary.txt"

# Proof units and their netlists
python3 "$here/units.py" "$work/old.json" "$work/new.json" "$work/changed.txt" "$work/units.txt" \
    | tee -a "$work/summary.txt" || verdict "GATE PROOF FAIL"
if [ ! -s "$work/units.txt" ]; then
    echo "FAIL no unit to prove: release 2.1 has no change" | tee -a "$work/summary.txt"
    verdict "GATE PROOF FAIL"
fi
PROOF_JSON=$work/old.json PROOF_UNITS=$work/units.txt PROOF_COLUMN=2 PROOF_OUT=$work/old_units \
    yosys -q -l "$work/extract_old.log" -c "$here/extract.tcl" > /dev/null 2>&1 &
PROOF_JSON=$work/new.json PROOF_UNITS=$work/units.txt PROOF_COLUMN=3 PROOF_OUT=$work/new_units \
    yosys -q -l "$work/extract_new.log" -c "$here/extract.tcl" > /dev/null 2>&1 &
wait

# Units, four at a time
xargs -P "${PROOF_JOBS:-4}" -L 1 "$here/unit.sh" "$work" < "$work/units.txt"
status=0
while read -r instance rest; do
    unit_start=$(stat -c %Y "$work/units/$instance/gates.log" 2> /dev/null || echo 0)
    cat "$work/units/$instance/result.txt" 2> /dev/null || echo "unit $instance: failed (no result)"
    head -1 "$work/units/$instance/result.txt" 2> /dev/null | grep -q "^unit $instance: proven" || status=1
done < "$work/units.txt" | tee -a "$work/summary.txt"
grep -q "^unit .*: \(failed\|undecided\)" "$work/summary.txt" && status=1
[ $status -eq 0 ] && verdict "GATE PROOF PASS"
verdict "GATE PROOF FAIL"
