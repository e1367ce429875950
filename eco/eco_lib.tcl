# Queries, edits, placement and repair shared by the ECO scripts. The script that sources this
# sets prefix, report, block, db, dbu, by_name, fanout_limit, window_half_um, hold_cell,
# hold_margin and setup_margin first.

set new_count 0
set new_nets {}
set removed_fill {}

# The start database with both modes at both corners. The global router follows every edit from
# here on, so that only changed nets get new routes.
proc open_eco {} {
  global block db dbu by_name
  open_scenes base
  set block [ord::get_db_block]
  routing_adjustments
  global_route -start_incremental
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
  }
}

proc note {text} {
  puts $text
  puts $::report $text
}

# names as the netlists spell them, without the database's escapes
proc plain {name} { string map {\\ ""} $name }

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# the timer's pin of a database pin
proc sta_pin {iterm} {
  get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc find_inst {name} {
  if {![dict exists $::by_name $name]} {
    error "no instance $name in the base database"
  }
  dict get $::by_name $name
}

# A register by its RTL name, whatever suffix synthesis gave its cell. Repair may have cloned it
# under a longer name.
proc register {name} {
  set found {}
  foreach key [dict keys $::by_name] {
    if {[string first "$name\$" $key] == 0} { lappend found $key }
  }
  if {![llength $found]} {
    error "no register $name"
  }
  find_inst [lindex [lsort -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $found] 0]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Every net that carries the signal of NET: up to the root through plain buffers, then down
# through all of them.
proc signal_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return $nets
}

# The place of a net's driver, or of its port.
proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} { return [center [$driver getInst]] }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Of the nets that carry one signal, the nearest to POINT with room for NEEDED more loads. A
# port's own net keeps its single port buffer.
proc net_with_room {nets point needed} {
  set best ""
  set least inf
  foreach net $nets {
    if {[llength [$net getBTerms]]} continue
    if {[load_count $net] + $needed > $::fanout_limit} continue
    set gap [distance [net_point $net] $point]
    if {$gap < $least} {
      set least $gap
      set best $net
    }
  }
  return $best
}

proc new_name {} {
  incr ::new_count
  return "${::prefix}_$::new_count"
}

proc new_inst {master name point} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { error "could not create $name" }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "could not create net $name" }
  lappend ::new_nets $net
  return $net
}

proc mean_point {points} {
  set count [llength $points]
  list [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double($count))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($count))}]
}

proc region_of {point} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {[lindex $point 0] >= [$box xMin] && [lindex $point 0] < [$box xMax] &&
          [lindex $point 1] >= [$box yMin] && [lindex $point 1] < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# 3. Placement in free sites. The fill inside a window round the new cells comes out, every 1.0
# cell is fixed, and the legalizer takes the new cells to the nearest free sites. Fill that no
# new cell covers goes back afterwards under its old name and place.
proc is_fill {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc clear_window {insts {half_um ""} {half_y_um ""}} {
  if {$half_um eq ""} { set half_um $::window_half_um }
  if {$half_y_um eq ""} { set half_y_um $half_um }
  set half [expr {round($half_um * $::dbu)}]
  set half_y [expr {round($half_y_um * $::dbu)}]
  set bucket [expr {round(50 * $::dbu)}]
  set windows [dict create]
  foreach inst $insts {
    lassign [center $inst] x y
    set box [list [expr {$x - $half}] [expr {$y - $half_y}] [expr {$x + $half}] [expr {$y + $half_y}]]
    for {set bx [expr {([lindex $box 0]) / $bucket}]} {$bx <= [lindex $box 2] / $bucket} {incr bx} {
      for {set by [expr {([lindex $box 1]) / $bucket}]} {$by <= [lindex $box 3] / $bucket} {incr by} {
        dict lappend windows "$bx,$by" $box
      }
    }
  }
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
    if {![dict exists $windows $key]} continue
    set inside 0
    foreach window [dict get $windows $key] {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} continue
    lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr count
  }
  return $count
}

proc legalize {insts} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  foreach inst $insts {
    set group [region_of [center $inst]]
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} { [$inst getGroup] removeInst $inst }
    if {$group ne "" && [$inst getGroup] eq "NULL"} { $group addInst $inst }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach inst $insts { $inst setPlacementStatus FIRM }
}

# The nets on new cells' pins changed, so they keep the estimate, and every other net takes
# sign-off's extraction of 1.0 at its corner.
proc annotate {} {
  global build
  estimate_parasitics -placement
  if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} return
  set changed [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::by_name [plain [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] 1 }
    }
  }
  set listing [open $build/reports/eco_estimated_nets.txt w]
  puts $listing [join [dict keys $changed] \n]
  close $listing
  foreach corner {slow fast} {
    set spef [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    exec python3 $::eco_dir/spef_without.py $spef $build/reports/eco_estimated_nets.txt $build/eco_$corner.spef
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $build/eco_$corner.spef
    }
  }
}

# worst hold and setup slack of each pin over both modes and corners
proc pin_slacks {pins} {
  set slacks [dict create]
  foreach mode {func shift} {
    set_mode $mode
    if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
    foreach iterm $pins {
      set pin [sta_pin $iterm]
      foreach {kind property} {hold slack_min setup slack_max} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set key [list $iterm $kind]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
      }
    }
  }
  set_mode func
  return $slacks
}

proc worst {slacks kind} {
  set least inf
  dict for {key slack} $slacks {
    if {[lindex $key 1] eq $kind} { set least [expr {min($least, $slack)}] }
  }
  return $least
}

# One repair round for setup and hold, with every cell and net of the start database held, so
# that only new cells are sized and only new nets buffered. Cells that the repair adds take the
# ECO's names. ENDPOINTS is the command that lists the pins to watch. Returns the cells added.
proc repair_round {new_cells endpoints} {
  global block new_nets hold_cell hold_margin setup_margin slacks
  set known [dict create]
  foreach inst $new_cells { dict set known $inst new }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $known $inst]} continue
    dict set known $inst base
    lappend held_insts $inst
  }
  set fresh [dict create]
  foreach net $new_nets { dict set fresh $net 1 }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $fresh $net]} { lappend held_nets $net }
  }
  foreach inst $held_insts { $inst setDoNotTouch 1 }
  foreach net $held_nets { $net setDoNotTouch 1 }
  annotate
  set slacks [pin_slacks [{*}$endpoints]]
  note [format "eco: before repair, new and touched endpoints: setup %.3f ns, hold %.3f ns" [worst $slacks setup] [worst $slacks hold]]
  set_opt_config -area_per_period 30 -close_reachable 1
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  foreach inst $held_insts { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  set repair_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $known $inst]} continue
    $inst rename [new_name]
    lappend repair_cells $inst
  }

  note "eco: repair added [llength $repair_cells] cells"
  note "eco: [clear_window $repair_cells 10] fill cells cleared round them"
  legalize [concat $new_cells $repair_cells]
  annotate
  set slacks [pin_slacks [{*}$endpoints]]
  note [format "eco: after repair: setup %.3f ns, hold %.3f ns" [worst $slacks setup] [worst $slacks hold]]

  # Hold repair leaves pins on held nets of the start, such as a chain link that joins new flops
  # without a buffer of its own: a delay cell goes in front of each such pin.
  set hold_cells {}
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    dict for {key slack} $slacks {
      lassign $key iterm kind
      if {$kind eq "hold" && $slack < $hold_margin} { lappend short $iterm }
    }
    if {![llength $short]} break
    set inserted {}
    foreach iterm $short {
      set name [new_name]
      set point [center [$iterm getInst]]
      set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list [sta_pin $iterm]] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]]
      lappend inserted [$block findInst [get_full_name $cell]]
    }
    lappend hold_cells {*}$inserted
    note "eco: hold round $round, [llength $inserted] delay cells, [clear_window $inserted 10] fill cells cleared"
    legalize $inserted
    annotate
    set slacks [pin_slacks [{*}$endpoints]]
    note [format "eco: after hold round %d: setup %.3f ns, hold %.3f ns" $round [worst $slacks setup] [worst $slacks hold]]
  }
  set hold_cells [concat $repair_cells $hold_cells]
  set listed [dict create setup 0 hold 0]
  foreach key [lsort -command {apply {{a b} {expr {[dict get $::slacks $a] < [dict get $::slacks $b] ? -1 : 1}}}} [dict keys $slacks]] {
    lassign $key iterm kind
    if {[dict incr listed $kind] > 4} continue
    note [format "eco: %s slack %.3f ns at %s/%s" $kind [dict get $slacks $key] [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
  }
  if {[worst $slacks hold] < 0 || [worst $slacks setup] < 0} {
    dict for {key slack} $slacks {
      lassign $key iterm kind
      if {$slack == [worst $slacks $kind] && $slack < $setup_margin} {
        report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -to [sta_pin $iterm] -fields {slew cap fanout}
      }
    }
    error "new and touched endpoints miss timing after the hold rounds"
  }
  return $hold_cells
}

# Fill back where no new cell stands, under its old name and place, then new fill in the rest.
# Every net on a new cell's pin changed its pins: its old wires go, and it gets a new global
# route. NEW_CELLS are all cells that the ECO added.
proc finish_placement {new_cells} {
  global block db build prefix removed_fill report
  set restored 0
  set replaced {}
  foreach entry $removed_fill {
    lassign $entry name master x y orient
    set cell [$db findMaster $master]
    set x2 [expr {$x + [$cell getWidth]}]
    set y2 [expr {$y + [$cell getHeight]}]
    set covered 0
    foreach inst $new_cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x2 && [$box yMax] > $y && [$box yMin] < $y2} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend replaced $name
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  foreach inst $new_cells { $inst setPlacementStatus PLACED }
  filler_placement -prefix ${prefix}_fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  set kinds [dict create]
  foreach inst $new_cells { dict incr kinds [[$inst getMaster] getName] }
  note "eco: [llength $new_cells] cells added: [join [lmap {master count} [lsort -stride 2 $kinds] {string cat $count " " $master}] {, }]"
  note "eco: $restored fill cells put back, [llength $replaced] replaced by new cells"
  set listing [open $build/reports/eco_replaced_fill.txt w]
  puts $listing [join $replaced \n]
  close $listing

  set touched [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
    }
  }
  return $touched
}

# The touched nets lose their wires and take a new global route, which must not overflow.
proc reroute_touched {touched} {
  global build report
  set wired 0
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
  }
  lassign [route_globally $build/reports/eco_congestion.txt -end_incremental] edges tracks
  note "eco: [dict size $touched] nets touched, $wired of them had wires; global route overflow $tracks tracks on $edges gcell edges"
  set listing [open $build/reports/eco_touched_nets.txt w]
  puts $listing [join [lsort [lmap net [dict keys $touched] {$net getName}]] \n]
  close $listing
  close $report
  if {$tracks > 0} {
    error "the incremental global route overflows"
  }
}
