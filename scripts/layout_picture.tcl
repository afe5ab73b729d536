# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a layout stage from its DEF
# ----------------------------------------------------------------------------
# openroad -exit scripts/layout_picture.tcl with STAGE_DEF and PICTURE set;
# QT_QPA_PLATFORM=offscreen lets it draw without a display.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
