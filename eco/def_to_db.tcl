# ----------------------------------------------------------------------------
# def_to_db.tcl  Database of the ECO's spliced DEF
# ----------------------------------------------------------------------------
# IN_DEF is the DEF that eco/splice_def.py wrote, OUT_DB the database that
# the final stage reads.

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(IN_DEF)

# Opens, dead ends and loops by metal alone
set faults [check_wiring]
puts "def_to_db: $faults wiring faults"
if {$faults > 0} { error "def_to_db: the spliced wiring has $faults faults" }
write_db $::env(OUT_DB)
