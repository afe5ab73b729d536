#!/bin/bash
# ----------------------------------------------------------------------------
# view_check.sh  Liberty and LEF views against the routed block
# ----------------------------------------------------------------------------
# Usage: scripts/view_check.sh flat FINAL_DIR OUT_DIR
#        scripts/view_check.sh chip VIEW_DIR FINAL_DIR FLAT_DIR OUT_DIR
#
# flat: port slacks of the routed netlist with its SPEF, one laypnr session
#       a corner and mode.
# chip: the same slacks with the block as a cell of VIEW_DIR's Liberty, in
#       OpenSTA, then the comparison with the flat tables (view_check.py).
#
# Each runs twice: with the view constraints ("drivers", the data inputs
# driven by the constraints' cell) and with no driving cell at all ("pins",
# ideal inputs), which compares the arcs at the block's pins alone.
set -euo pipefail

design=jota_erb
modes="func shift"
corners="slow typ fast"
cell_lib() {
    case $1 in
        slow) echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ;;
        typ)  echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ;;
        fast) echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" ;;
    esac
}

case $1 in
    flat)
        final=$2
        out=$3
        mkdir -p "$out"
        scripts/view_sdc.sh "$out/sdc.drivers" clocks
        scripts/view_sdc.sh "$out/sdc.pins" all
        for drive in drivers pins; do
            for mode in $modes; do
                for corner in $corners; do
                    name=flat.$drive.$mode.$corner
                    VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_SDC=$out/sdc.$drive/$design.$mode.sdc \
                    DESIGN_DB=$final/$design.odb SPEF=$final/$design.$corner.spef SLACKS_OUT=$out/$name.txt \
                        laypnr -exit scripts/view_check_flat.tcl > "$out/$name.log" 2>&1 \
                        || { echo "view check: FAIL flat timing $drive $mode $corner (see $out/$name.log)"; exit 1; }
                done
            done
        done
        echo "view check: flat port slacks in $out"
        ;;
    chip)
        views=$2
        final=$3
        flat=$4
        out=$5
        mkdir -p "$out"
        python3 scripts/view_wrapper.py "$final/$design.v" "$out/wrapper.v"
        for drive in drivers pins; do
            for mode in $modes; do
                for corner in $corners; do
                    name=chip.$drive.$mode.$corner
                    CELL_LIB=$(cell_lib $corner) VIEW_LIB=$views/$design.$mode.$corner.lib \
                    WRAPPER=$out/wrapper.v WRAPPER_TOP=${design}_chip VIEW_SDC=$flat/sdc.$drive/$design.$mode.sdc \
                    SLACKS_OUT=$out/$name.txt \
                        sta -no_init -no_splash -exit scripts/view_check_chip.tcl > "$out/$name.log" 2>&1 \
                        || { echo "view check: FAIL chip timing $drive $mode $corner (see $out/$name.log)"; exit 1; }
                done
            done
        done
        python3 scripts/view_check.py --flat "$flat" --chip "$out" --views "$views" --netlist "$final/$design.v"
        ;;
    *)
        echo "usage: $0 flat|chip ..."
        exit 2
        ;;
esac
