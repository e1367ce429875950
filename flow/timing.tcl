# Timing at the slow corner, one mode a run, on a placed checkpoint

source [file join [file dirname [info script]] common.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set path_groups {first_tap_loop r2_update add_compare_select}
set report_prefix $build/reports/${stage}_$mode

open_stage $stage
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
estimate_parasitics -placement

# endpoints without constraints in this mode
check_setup -verbose -unconstrained_endpoints > $report_prefix.unconstrained.txt
set unconstrained {}
set listing [open $report_prefix.unconstrained.txt]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend unconstrained $pin }
}
close $listing
set endpoints [open $report_prefix.endpoints.txt w]
puts -nonewline $endpoints [join $unconstrained "\n"]
close $endpoints

# paths
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_prefix.paths.txt
if {$mode eq "func"} {
  foreach group $path_groups {
    report_checks -path_delay max -path_group $group -fields {slew capacitance fanout} -digits 3 > $report_prefix.$group.txt
  }
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_prefix.design_rules.txt

# Congestion of a trial global route, which is not kept.
if {$mode eq "func"} {
  routing_adjustments
  global_route -allow_congestion -congestion_report_file $report_prefix.congestion.txt
  set edges 0
  set overflow 0
  if {[file exists $report_prefix.congestion.txt]} {
    set listing [open $report_prefix.congestion.txt]
    foreach line [split [read $listing] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
      }
    }
    close $listing
  }
}

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_prefix.summary.txt w]
puts $summary [format "stage %s, mode %s, slow corner, ideal clocks, placement parasitics" $stage $mode]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$mode eq "func"} {
  foreach group $path_groups {
    set path [lindex [find_timing_paths -path_group $group -path_delay max] 0]
    puts $summary [format "group %-20s slack %.3f ns" $group [expr {$path eq "" ? "nan" : [sta::time_sta_ui [$path slack]]}]]
  }
}
if {$mode eq "func"} {
  puts $summary "trial global route: $edges gcell edges over capacity, overflow $overflow tracks"
}
puts $summary "unconstrained endpoints in this mode: [llength $unconstrained]"
close $summary
puts [read [set channel [open $report_prefix.summary.txt]]]
close $channel

# Endpoints that neither mode constrains. The functional run must have come first.
if {$mode eq "shift"} {
  set other $build/reports/${stage}_func.endpoints.txt
  if {![file exists $other]} {
    error "the functional timing run of $stage is missing"
  }
  set listing [open $other]
  set both {}
  foreach pin [split [read $listing] "\n"] {
    if {$pin ne "" && $pin in $unconstrained} { lappend both $pin }
  }
  close $listing
  if {[llength $both]} {
    error "[llength $both] endpoints are unconstrained in every mode, such as [lrange $both 0 4]"
  }
}
