# Timing of one mode at one corner on a checkpoint, with the stage's figures

source [file join [file dirname [info script]] common.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set path_groups {first_tap_loop r2_update add_compare_select}
set report_prefix $build/reports/${stage}_$mode[expr {$corner eq "slow" ? "" : "_$corner"}]
set tree_built [expr {$stage ne "place"}]
set routed [expr {$stage in {route final}}]

open_stage $stage $corner
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

# Routed checkpoints are extracted. The extraction drops the router's patches, so this session
# writes nothing back.
if {$routed} {
  restore_cut_resistances
  extract_parasitics {*}[tool_options EXTRACTION_OPTIONS] -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# endpoints without constraints in this mode
check_setup -verbose -unconstrained_endpoints > $report_prefix.unconstrained.txt
# An input port that drives nothing (the register port's unused data bits) is listed once the
# tree is built, although no path starts there, and is counted apart.
set unconstrained {}
set unread {}
set listing [open $report_prefix.unconstrained.txt]
foreach line [split [read $listing] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set port [[ord::get_db_block] findBTerm $pin]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
    lappend unread $pin
  } else {
    lappend unconstrained $pin
  }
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
set rule_lines [llength [regexp -all -inline -line {\(VIOLATED\)} [read [set channel [open $report_prefix.design_rules.txt]]]]]
close $channel

# SRAM inputs: hold slack at every data and control pin, and how far each clock pin runs ahead of
# its channel registers.
set block [ord::get_db_block]
set sram_hold inf
set advances {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set slack [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$slack ne "" && $slack < $sram_hold} { set sram_hold $slack }
  }
  if {$tree_built} {
    lappend advances [expr {[average_clock_arrival [channel_registers $macro]] - [pin_clock_arrival [$macro findITerm A_CLK]]}]
  }
}

set port_spread {}
if {$tree_built && $mode eq "func"} {
  foreach clock {sym_clk ctl_clk} {
    set mean [mean_clock_arrival $clock]
    set farthest 0.0
    set count 0
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[regexp {^(sym_clk|ctl_clk|sym_rst_n|ctl_rst_n|scan_)} $name]} continue
      if {($clock eq "ctl_clk") != [string match reg_* $name]} continue
      foreach register [port_registers $port] {
        set farthest [expr {max($farthest, abs([pin_clock_arrival $register] - $mean))}]
        incr count
      }
    }
    lappend port_spread [format "%s: %d registers, mean %.3f ns, farthest %.3f ns from it" $clock $count $mean $farthest]
  }
}

# Congestion of a trial global route, which is not kept, up to the clock tree.
if {$mode eq "func" && $corner eq "slow" && !$routed} {
  routing_adjustments
  lassign [route_globally $report_prefix.congestion.txt -allow_congestion] edges overflow
}

# summary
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
puts $summary [format "stage %s, mode %s, %s corner, %s clocks, %s parasitics" $stage $mode $corner \
  [expr {$tree_built ? "propagated" : "ideal"}] $parasitics]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
if {$mode eq "func"} {
  foreach group $path_groups {
    set path [lindex [find_timing_paths -path_group $group -path_delay max] 0]
    puts $summary [format "group %-20s slack %.3f ns" $group [expr {$path eq "" ? "nan" : [sta::time_sta_ui [$path slack]]}]]
  }
  puts $summary [format "hold at the SRAM inputs: worst slack %.3f ns" $sram_hold]
}
if {[llength $advances]} {
  puts $summary [format "SRAM clock pins ahead of their channel registers by %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}
foreach line $port_spread {
  puts $summary "port registers of $line"
}
puts $summary "design rule violations (slew, capacitance, fanout): $rule_lines"
if {[info exists edges]} {
  puts $summary "trial global route: $edges gcell edges over capacity, overflow $overflow tracks"
}
if {$routed && [file exists $build/reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read [set channel [open $build/reports/route_drc.rpt]]]]]
  close $channel
  puts $summary "router violations: $markers"
}
puts $summary "unconstrained endpoints in this mode: [llength $unconstrained], input ports that drive nothing: [llength $unread]"
close $summary
puts [read [set channel [open $report_prefix.summary.txt]]]
close $channel

# Endpoints that neither mode constrains. The functional run must have come first.
if {$mode eq "shift" && $corner eq "slow"} {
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
