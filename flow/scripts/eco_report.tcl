set ::clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

set reports $::env(PNR_REPORTS)
set output [file rootname $::env(PNR_OUTPUT)]
source [file join [file dirname [info script]] report_final.tcl]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/7_eco_electrical.rpt
