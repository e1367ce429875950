# Repair of the stitched netlist and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(RESET_TREE_FANOUT)] && $::env(RESET_TREE_FANOUT) ne ""} {
  source [file join [file dirname [info script]] reset_tree.tcl]
}

estimate_parasitics -placement
repair_design

join_regions
detailed_placement
check_placement -verbose

save_stage place
write_def $build/place.def
