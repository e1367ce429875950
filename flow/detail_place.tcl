# Repair of the stitched netlist and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]

# Reset trees are found before repair and built after it. Repair would rebuffer a tree across the
# block, and nets held against it change how it treats tie cells.
set reset_fanout [expr {[info exists ::env(RESET_TREE_FANOUT)] ? $::env(RESET_TREE_FANOUT) : ""}]
if {$reset_fanout ne ""} {
  source [file join [file dirname [info script]] reset_tree.tcl]
  set reset_roots [reset_roots $reset_fanout]
}

# Repair would merge the revision ties into neighbouring ties, and the version bits are set by
# choosing one tie of each pair, so they are held.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_reg_file.u_revision.*} [$inst getName]]} { $inst setDoNotTouch 1 }
}

estimate_parasitics -placement
repair_design
if {$reset_fanout ne ""} {
  build_reset_trees $reset_roots $reset_fanout
}

join_regions
detailed_placement
check_placement -verbose

save_stage place
write_def $build/place.def
