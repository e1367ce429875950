# Metal-only change on a routed database: spare and tie pins reconnected, touched nets rerouted

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# The router must cure antennas with metal alone, so that no cell is added.
set metal_route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit 3600 {*}[tool_options METAL_ROUTE_OPTIONS]]
set metal_antenna_rounds 3
set metal_diode_master sg13g2_antennanp
set metal_fanout_limit 8
set metal_touched [dict create]
set metal_watched {}
set metal_report ""

proc metal_note {text} {
  puts $text
  if {$::metal_report ne ""} { puts $::metal_report $text }
}

proc microns {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

# Every instance with its master and place. Nothing of it may change.
proc metal_census {} {
  set census [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set census [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return $census
}

proc metal_same_cells {when} {
  set now [metal_census]
  set changed {}
  dict for {name entry} $::metal_start_cells {
    if {![dict exists $now $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $now $name] ne $entry} {
      lappend changed "$name changed from {$entry} to {[dict get $now $name]}"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $::metal_start_cells $name]} { lappend changed "$name added ([lindex $entry 0])" }
  }
  if {[llength $changed]} {
    metal_note "metal: $when, [llength $changed] cells differ from the start:"
    foreach line [lrange $changed 0 19] { metal_note "  $line" }
    error "a metal-only change may add, remove, move or resize no cell"
  }
  metal_note "metal: $when, [dict size $now] cells, as at the start"
}

# Opens the start checkpoint with both modes at both corners, and lets the global router follow
# every edit from here on.
proc metal_open {stage report_file} {
  set ::metal_report [open $report_file w]
  open_scenes $stage
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::metal_start_cells [metal_census]
  metal_note "metal: start $::build/$stage.odb, cells before [dict size $::metal_start_cells]"
  routing_adjustments
  global_route -start_incremental
}

proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc metal_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc metal_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  dict set ::metal_touched $net 1
  return $net
}

# Only pins of spare and tie cells move, and these are dont_touch, which the database enforces
# on every connection: the flag is lifted for the edit and set again.
proc metal_reconnect {iterm net} {
  set inst [$iterm getInst]
  if {![$inst isDoNotTouch]} {
    error "[$inst getName] is no spare or tie cell (not dont_touch), so its pins stay"
  }
  set old [$iterm getNet]
  if {$old eq $net} return
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::metal_touched $old 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::metal_touched $net 1
  }
  $inst setDoNotTouch 1
  metal_note [format "edit: %s/%s from %s to %s" [plain [$inst getName]] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "no net" : [plain [$old getName]]}] [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]]
}

# The net of a spare gate's output, new, named after the pin.
proc metal_output_net {inst} {
  set iterm [$inst getFirstOutput]
  set net [$iterm getNet]
  if {$net ne "NULL"} { return $net }
  set net [metal_new_net "[$inst getName]_[[$iterm getMTerm] getName]"]
  metal_reconnect $iterm $net
  return $net
}

# Paths whose slack the reports list: to an endpoint, or through a driver's pin.
proc metal_watch {kind iterm label} {
  lappend ::metal_watched [list $kind [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $label]
}

# Worst slack in one scene, setup then hold, of the paths that ARGS select (-to PIN, -through
# PIN, or none for the whole design).
proc metal_slacks {scene args} {
  set file $::build/reports/metal_path.txt
  set result {}
  foreach delay {max min} {
    report_checks {*}$args -path_delay $delay -scenes $scene -format end -digits 3 > $file
    set listing [open $file]
    set text [read $listing]
    close $listing
    set worst ""
    foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend result $worst
  }
  return $result
}

# Worst setup and hold slack of the watched paths over the four scenes, each printed.
proc metal_path_report {title} {
  set worst [dict create setup inf hold inf]
  foreach watched $::metal_watched {
    lassign $watched kind name label
    set found 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      set slacks [metal_slacks $scene -$kind [get_pins $name]]
      if {[lindex $slacks 0] ne "" && [lindex $slacks 1] ne ""} { incr found }
      metal_note [format "slack: %s, %s (%s %s), %s: setup %s ns, hold %s ns" $title $label $kind $name $scene \
        {*}[lmap slack $slacks {expr {$slack eq "" ? "none" : $slack}}]]
      foreach check {setup hold} slack $slacks {
        if {$slack ne "" && $slack < [dict get $worst $check]} { dict set worst $check $slack }
      }
    }
    if {!$found} { error "no scene times both setup and hold of the paths $kind $name" }
  }
  return $worst
}

# The nearest unused spare diode to any pin of a net.
proc metal_free_diode {net} {
  set best ""
  set least inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::metal_diode_master || ![string match spare_* [$inst getName]]} continue
    if {[[metal_iterm $inst A] getNet] ne "NULL"} continue
    foreach iterm [$net getITerms] {
      set gap [distance [center $inst] [center [$iterm getInst]]]
      if {$gap < $least} {
        set least $gap
        set best $inst
      }
    }
  }
  return $best
}

# Router violations of the wiring as it stands.
proc metal_drc_count {report} {
  utl::teeStringBegin
  detailed_route {*}[tool_options ROUTER_CHECK_OPTIONS] -output_drc $report
  set log [utl::teeStringEnd]
  set count [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  if {$count eq ""} { error "the router's check gave no count of violations" }
  return $count
}

proc metal_detailed_route {} {
  detailed_route {*}$::metal_route_options -output_drc $::build/reports/metal_route_drc.rpt -verbose 1
  metal_same_cells "after detailed route"
}

# The touched nets lose their wires inside the incremental session, get new global routes, and
# then detailed routes, where the router may move a long wire to another layer against antennas.
# A net that still breaks an antenna rule takes a spare diode of the nearest island and is routed
# again.
proc metal_route {} {
  global build
  set wired 0
  foreach net [dict keys $::metal_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
  }
  lassign [route_globally $build/reports/metal_congestion.txt -end_incremental] edges tracks
  metal_note "metal: [dict size $::metal_touched] nets touched, $wired had wires; global route overflow $tracks tracks on $edges gcell edges"
  if {$tracks > 0} { error "the incremental global route overflows" }
  metal_detailed_route

  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $build/reports/metal_antennas.txt]
    metal_note "metal: antenna check $round, $violations violations"
    if {$violations == 0} break
    if {$round > $::metal_antenna_rounds} { error "antenna violations remain after $::metal_antenna_rounds rounds of diodes" }
    set failing {}
    foreach net [dict keys $::metal_touched] {
      if {[$net getSigType] eq "SIGNAL" && [check_antennas -net [$net getName]] > 0} { lappend failing $net }
    }
    if {![llength $failing]} { error "the antenna violations lie on nets that this change did not touch" }
    global_route -start_incremental
    foreach net $failing {
      set diode [metal_free_diode $net]
      if {$diode eq ""} { error "no free spare diode for [$net getName]" }
      metal_reconnect [metal_iterm $diode A] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lassign [route_globally $build/reports/metal_congestion.txt -end_incremental] edges tracks
    if {$tracks > 0} { error "the incremental global route overflows after the diodes" }
    metal_detailed_route
  }

  set drc [metal_drc_count $build/reports/metal_drc.rpt]
  metal_note "metal: router check, $drc violations"
  if {$drc > 0} { error "the router leaves $drc violations" }

  set names [lsort [lmap net [dict keys $::metal_touched] {plain [$net getName]}]]
  metal_note "metal: [llength $names] nets rerouted: [join $names {, }]"
  set listing [open $build/reports/metal_rerouted_nets.txt w]
  puts $listing [join $names \n]
  close $listing
}

# The routed change, the paths for the check of the final database, and the report.
proc metal_save {} {
  global build
  metal_same_cells "routed"
  save_stage route
  set listing [open $build/metal_paths.txt w]
  foreach watched $::metal_watched { puts $listing $watched }
  close $listing
  close $::metal_report
  set ::metal_report ""
}
