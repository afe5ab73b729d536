#!/bin/bash
# ----------------------------------------------------------------------------
# view_check.sh  Liberty, SDC and LEF views against the routed block
# ----------------------------------------------------------------------------
# Usage: scripts/view_check.sh flat LEVEL FINAL_DIR OUT_DIR
#        scripts/view_check.sh chip LEVEL VIEW_DIR FINAL_DIR FLAT_DIR OUT_DIR
#
# LEVEL is a sign-off level, whose configuration gives the grade's periods.
# flat: port slacks of the routed netlist with its SPEF, one layout-tool
#       session a corner and mode, with the mode constraints at the grade's
#       periods (LAYOUT_RUN from tools/tools.mk).
# chip: the same slacks with the block as a cell of VIEW_DIR's Liberty, in
#       OpenSTA, under the grade's SDC view (VIEW_DIR/LEVEL.MODE.sdc), then
#       the comparison with the flat tables (view_check.py).
#
# Each runs twice: with the constraints less the clock ports' driving cell
# ("drivers", the data inputs driven by the constraints' cell) and with no
# driving cell at all ("pins", ideal inputs), which compares the arcs at the
# block's pins alone.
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

case ${1:-} in
    flat)
        level=$2
        final=$3
        out=$4
        layout_run=${LAYOUT_RUN:?LAYOUT_RUN is set by the Makefile}
        mkdir -p "$out"
        scripts/view_sdc.sh "$out/sdc.drivers" clocks
        scripts/view_sdc.sh "$out/sdc.pins" all
        for drive in drivers pins; do
            for mode in $modes; do
                for corner in $corners; do
                    name=flat.$drive.$mode.$corner
                    VIEW_LEVEL=$level VIEW_MODE=$mode VIEW_CORNER=$corner \
                    VIEW_SDC=$out/sdc.$drive/$design.$mode.sdc \
                    DESIGN_DB=$final/$design.odb SPEF=$final/$design.$corner.spef SLACKS_OUT=$out/$name.txt \
                        $layout_run scripts/view_check_flat.tcl > "$out/$name.log" 2>&1 \
                        || { echo "view check $level: FAIL flat timing $drive $mode $corner (see $out/$name.log)"; exit 1; }
                done
            done
        done
        echo "view check $level: flat port slacks in $out"
        ;;
    chip)
        level=$2
        views=$3
        final=$4
        flat=$5
        out=$6
        mkdir -p "$out"
        python3 scripts/view_wrapper.py "$final/$design.v" "$out/wrapper.v"
        sdc_views=()
        for mode in $modes; do
            sdc_views+=("$views/$level.$mode.sdc")
        done
        scripts/view_sdc.sh "$out/sdc.drivers" clocks "${sdc_views[@]}"
        scripts/view_sdc.sh "$out/sdc.pins" all "${sdc_views[@]}"
        for drive in drivers pins; do
            for mode in $modes; do
                for corner in $corners; do
                    name=chip.$drive.$mode.$corner
                    CELL_LIB=$(cell_lib $corner) VIEW_LIB=$views/$design.$mode.$corner.lib \
                    WRAPPER=$out/wrapper.v WRAPPER_TOP=${design}_chip VIEW_SDC=$out/sdc.$drive/$level.$mode.sdc \
                    SLACKS_OUT=$out/$name.txt \
                        sta -no_init -no_splash -exit scripts/view_check_chip.tcl > "$out/$name.log" 2>&1 \
                        || { echo "view check $level: FAIL chip timing $drive $mode $corner (see $out/$name.log)"; exit 1; }
                done
            done
        done
        python3 scripts/view_check.py --level "$level" --flat "$flat" --chip "$out" --views "$views" \
            --netlist "$final/$design.v"
        ;;
    *)
        echo "usage: $0 flat|chip LEVEL ..."
        exit 2
        ;;
esac
