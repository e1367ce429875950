# Setup by path group on a checkpoint at the slow corner: worst slack, total negative slack and
# failing endpoints of each group, the worst path of each with its cells, and the cells by unit.

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(GROUP_STAGE)
set parasitics [expr {[info exists ::env(GROUP_PARASITICS)] ? $::env(GROUP_PARASITICS) : "placement"}]
set mode [expr {[info exists ::env(GROUP_MODE)] ? $::env(GROUP_MODE) : "func"}]
set report_prefix $build/reports/${stage}_${parasitics}_${mode}_groups
set path_limit 100000

open_stage $stage slow
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints [dict get [dict create func $func_sdc shift $shift_sdc] $mode]

# Wires from placement, from a global route with the flow's adjustments, or sign-off's extraction
# of a routed checkpoint (GROUP_SPEF_DIR). Nothing is saved.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    routing_adjustments
    lassign [route_globally $build/reports/${stage}_groups_congestion.txt -allow_congestion] edges tracks
    estimate_parasitics -global_routing
  }
  extracted {
    set spef [file join $::env(GROUP_SPEF_DIR) slow_1p08V_125C.spef]
    if {![file exists $spef]} { error "no parasitics of the slow corner: $spef" }
    utl::teeStringBegin
    read_spef $spef
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} { error "$spef does not fit the checkpoint: $line" }
  }
  default {
    error "GROUP_PARASITICS must be placement, global_route or extracted, not $parasitics"
  }
}

# Groups beyond the three loops of the functional constraints. Each endpoint falls in one group:
# the SRAM read ends at the capture registers, which no other group reaches, and the rest is every
# endpoint outside the named groups. Shift mode has the rest alone.
set groups {}
if {$mode eq "func"} {
  set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
  if {[llength $macros] != 5} { error "expected 5 SRAMs, found [llength $macros]" }
  group_path -name sram_read -from $macros
  set lms_data {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_lms* [get_full_name $pin]]} { lappend lms_data $pin }
  }
  group_path -name lms_update -to $lms_data
  set groups {first_tap_loop r2_update add_compare_select sram_read lms_update}
}

# Worst path to each failing endpoint of every group, the rest under the clocks' own groups.
set other_groups {}
foreach clock [all_clocks] { lappend other_groups [get_name $clock] }
lappend other_groups asynchronous {path delay} {gated clock}
set summary [open $report_prefix.txt w]
puts $summary [format "stage %s, mode %s, slow corner, sym_clk period %.3f ns, %s parasitics" $stage $mode \
  [get_property [get_clocks sym_clk] period] [string map {_ " "} $parasitics]]
if {$parasitics eq "global_route"} {
  puts $summary "global route: $edges gcell edges over capacity, overflow $tracks tracks"
}
puts $summary [format "%-20s %10s %12s %10s %10s" group "WNS ns" "TNS ns" failing endpoints]
set rest_paths {}
foreach group [concat $groups rest] {
  set names [expr {$group eq "rest" ? $other_groups : [list $group]}]
  set paths [find_timing_paths -path_group $names -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { error "path group $group has no paths" }
  set worst ""
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path($group) [list [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-20s %10.3f %12.3f %10d %10d" $group $worst $tns $failing [llength $paths]]
}

# the worst path of each group, cell by cell
foreach group [concat $groups rest] {
  set out [open $report_prefix.$group.txt w]
  lassign $worst_path($group) from to
  puts $out "group $group, worst path"
  close $out
  report_checks -path_delay max -through $from -to $to \
    -fields {slew capacitance fanout} -digits 3 >> $report_prefix.$group.txt
}

# cells by unit, the first level of the name, without fill and taps
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} { set unit top }
  dict incr units $unit
}
puts $summary "cells by unit:"
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "  %-20s %7d" $unit [dict get $units $unit]]
}
close $summary
puts [read [set channel [open $report_prefix.txt]]]
