# Cell count and extracted timing of the final database of a metal-only change

source [file join [file dirname [info script]] metal_edit.tcl]

set metal_report [open $build/reports/metal_check.txt w]
open_scenes final
set block [ord::get_db_block]

set listing [open $build/reports/metal_edit.txt]
set edit_report [read $listing]
close $listing
if {![regexp {cells before (\d+)} $edit_report -> before]} { error "the edit report gives no cell count" }
set after [llength [$block getInsts]]
metal_note "check: cells before $before, after $after"
if {$after != $before} { error "the final database has [expr {$after - $before}] cells more than the start" }

# The extraction drops the router's patches, so this session writes nothing back.
restore_cut_resistances
extract_parasitics {*}[tool_options EXTRACTION_OPTIONS] -ext_model_file $platform/rcx_patterns.rules

set listing [open $build/metal_paths.txt]
set metal_watched [lsearch -all -inline -not [split [read $listing] \n] {}]
close $listing
set new_paths [metal_path_report "extracted"]

set whole [dict create setup inf hold inf]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  lassign [metal_slacks $scene] setup hold
  metal_note "slack: extracted, whole design, $scene: setup $setup ns, hold $hold ns"
  foreach check {setup hold} slack [list $setup $hold] {
    if {$slack eq ""} { error "no $check path in $scene" }
    dict set whole $check [expr {min([dict get $whole $check], $slack)}]
  }
}
metal_note [format "check: worst of the new paths setup %s ns, hold %s ns; whole design setup %s ns, hold %s ns" \
  [dict get $new_paths setup] [dict get $new_paths hold] [dict get $whole setup] [dict get $whole hold]]
close $metal_report
foreach check {setup hold} {
  if {[dict get $new_paths $check] < 0 || [dict get $whole $check] < 0} { error "$check fails after the change" }
}
