# Coverage regions, free sites and spare islands on a routed database, sourced after open_eco

# SRAM stack
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set stack_x1 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set stack_x2 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]

# The stack's rows below bank 0 form the strip; those between banks with rows, the channels.
set stack_gaps {}
set previous_top ""
set channel 0
foreach inst $macros {
  set box [$inst getBBox]
  if {$previous_top eq ""} {
    lappend stack_gaps [list strip -inf [$box yMin]]
  } elseif {[$box yMin] - $previous_top > 10 * $dbu} {
    lappend stack_gaps [list channel[incr channel] $previous_top [$box yMin]]
  }
  set previous_top [$box yMax]
}

proc coverage_region {point} {
  lassign $point x y
  set group [region_of $point]
  set name [expr {$group eq "" ? "" : [$group getName]}]
  if {$name ne "" && $name ne "stack"} { return $name }
  if {$x >= $::stack_x1 && $x < $::stack_x2} {
    foreach gap $::stack_gaps {
      lassign $gap gap_name low high
      if {$y >= $low && $y < $high} { return $gap_name }
    }
  }
  error "no coverage region at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Island cells go straight into the free sites of their window, the widest first, each as near to
# the site's middle as a free stretch of row allows. The legalizer would push cells that don't fit
# far away, so a window that is too full grows instead.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_bucket [expr {round(20 * $dbu)}]
proc index_fill {} {
  global fill_grid fill_bucket
  set fill_grid [dict create]
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} continue
    lassign [center $inst] x y
    dict lappend fill_grid "[expr {$x / $fill_bucket}],[expr {$y / $fill_bucket}]" $inst
  }
}
index_fill

proc window_fill {point half_x half_y region} {
  lassign $point x0 y0
  set x1 [expr {$x0 - $half_x}]
  set x2 [expr {$x0 + $half_x}]
  set y1 [expr {$y0 - $half_y}]
  set y2 [expr {$y0 + $half_y}]
  set found {}
  for {set bx [expr {$x1 / $::fill_bucket}]} {$bx <= $x2 / $::fill_bucket} {incr bx} {
    for {set by [expr {$y1 / $::fill_bucket}]} {$by <= $y2 / $::fill_bucket} {incr by} {
      if {![dict exists $::fill_grid "$bx,$by"]} continue
      foreach inst [dict get $::fill_grid "$bx,$by"] {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} continue
        set middle [center $inst]
        set group [region_of $middle]
        if {$group eq "" || [coverage_region $middle] ne $region} continue
        if {[region_of [list [$box xMin] [lindex $middle 1]]] ne $group || [region_of [list [expr {[$box xMax] - 1}] [lindex $middle 1]]] ne $group} continue
        lappend found $inst
      }
    }
  }
  return $found
}

# free stretches of row: {y x1 x2 orient}, touching fill cells joined
proc free_stretches {fills} {
  set sorted [lsort -command {apply {{a b} {
    set ay [[$a getBBox] yMin]
    set by [[$b getBBox] yMin]
    expr {$ay != $by ? $ay - $by : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $fills]
  set stretches {}
  set last_group ""
  foreach inst $sorted {
    set box [$inst getBBox]
    set last [lindex $stretches end]
    # With ISLANDS_MAY_MISS (the compact's L-shaped receive column) a stretch also stays within one
    # box of a placement region, since the legalizer holds a cell to one box.
    set group [expr {[info exists ::env(ISLANDS_MAY_MISS)] ? [region_box_of [center $inst]] : ""}]
    if {[llength $last] && [lindex $last 0] == [$box yMin] && [lindex $last 2] == [$box xMin] && $group eq $last_group} {
      lset stretches end 2 [$box xMax]
    } else {
      lappend stretches [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
    }
    set last_group $group
  }
  return $stretches
}

proc region_box_of {point} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {[lindex $point 0] >= [$box xMin] && [lindex $point 0] < [$box xMax] &&
          [lindex $point 1] >= [$box yMin] && [lindex $point 1] < [$box yMax]} {
        return "[$region getName] [$box xMin] [$box yMin]"
      }
    }
  }
  return ""
}

# Each unit is a list of cells placed side by side in one row.
proc slot_units {units point stretches} {
  lassign $point x0 y0
  set by_width [lsort -decreasing -command {apply {{a b} {
    expr {[unit_width $a] - [unit_width $b]}
  }}} $units]
  set places {}
  foreach unit $by_width {
    set width [unit_width $unit]
    set height [[[lindex $unit 0] getMaster] getHeight]
    set best ""
    set least inf
    foreach stretch $stretches index [lsearch -all $stretches *] {
      lassign $stretch y a b orient
      if {$b - $a < $width} continue
      set x [expr {min(max($x0 - $width / 2, $a), $b - $width)}]
      set x [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
      set gap [expr {abs($x + $width / 2 - $x0) + abs($y + $height / 2 - $y0)}]
      if {$gap < $least} {
        set least $gap
        set best [list $index $x]
      }
    }
    if {$best eq ""} { return "" }
    lassign $best index x
    lassign [lindex $stretches $index] y a b orient
    set stretches [lreplace $stretches $index $index [list $y $a $x $orient] [list $y [expr {$x + $width}] $b $orient]]
    foreach inst $unit {
      lappend places [list $inst $x $y $orient]
      incr x [[$inst getMaster] getWidth]
    }
  }
  return $places
}

proc unit_width {unit} {
  ::tcl::mathop::+ {*}[lmap inst $unit {[$inst getMaster] getWidth}]
}

# Places the units in the free sites round POINT, in a window that grows until they fit, and
# takes out the fill under them. Returns the window's half sizes in um.
proc slot_cells {units point half_x half_y name} {
  global dbu fill_grid fill_bucket removed_fill
  set region [coverage_region $point]
  while {1} {
    set fills [window_fill $point [expr {round($half_x * $dbu)}] [expr {round($half_y * $dbu)}] $region]
    set places [slot_units $units $point [free_stretches $fills]]
    if {[llength $places]} break
    # Past 200 x 80 um the window grows on for the scattered free sites of a fresh layout. The
    # coverage check after placement still holds each island to its reach.
    if {$half_x < 100} {
      set half_x [expr {$half_x + 10}]
    } elseif {$half_y < 40} {
      set half_y [expr {$half_y + 5}]
    } elseif {$half_x < 150} {
      set half_x [expr {$half_x + 10}]
    } elseif {$half_y < 60} {
      set half_y [expr {$half_y + 5}]
    } elseif {$half_y < 100} {
      # The compact die fills its receive column further, so its islands may need a taller window.
      set half_y [expr {$half_y + 5}]
    } else {
      set longest [tcl::mathfunc::max 0 {*}[lmap stretch [free_stretches $fills] {expr {[lindex $stretch 2] - [lindex $stretch 1]}}]]
      set widest [tcl::mathfunc::max {*}[lmap unit $units {unit_width $unit}]]
      error "$name does not fit in a window of [expr {2 * $half_x}] x [expr {2 * $half_y}] um:\
        [llength $fills] fill cells, longest free stretch [ord::dbu_to_microns $longest] um, widest unit [ord::dbu_to_microns $widest] um"
    }
  }
  foreach fill $fills {
    set box [$fill getBBox]
    set covered 0
    foreach place $places {
      lassign $place inst x y
      if {$y == [$box yMin] && $x < [$box xMax] && $x + [[$inst getMaster] getWidth] > [$box xMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} continue
    lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] [$box xMin] [$box yMin] [$fill getOrient]]
    lassign [center $fill] x y
    set key "[expr {$x / $fill_bucket}],[expr {$y / $fill_bucket}]"
    dict set fill_grid $key [lsearch -all -inline -not -exact [dict get $fill_grid $key] $fill]
    odb::dbInst_destroy $fill
  }
  foreach place $places {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [region_of [center $inst]] addInst $inst
  }
  list $half_x $half_y
}

# Spare islands. Each standard cell must lie within 150 um of an island of its own region,
# where the stack's channels count as regions of their own, since no wire crosses an SRAM below
# Metal5. The plan takes free sites from the fill.
set island_kinds {
  inv sg13g2_inv_2 2 nand2 sg13g2_nand2_2 2 nor2 sg13g2_nor2_2 2 nand3 sg13g2_nand3_1 1
  a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 and2 sg13g2_and2_2 1 xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_2 1 buf sg13g2_buf_4 2 delay sg13g2_dlygate4sd3_1 2 flop sg13g2_sdfrbpq_1 2
  diode sg13g2_antennanp 2
}
set tie_loads 8
set reach_um 150
set spare_planner [file join [file dirname [info script]] spare_plan.py]

proc island_center {members} {
  set boxes [lmap inst $members {$inst getBBox}]
  list [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}] \
    [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
}

# Plans the islands of every region, creates them with their ties in the free sites and checks
# the coverage from their centres. Returns the spare cells.
proc place_islands {} {
  global block db dbu build island_kinds tie_loads reach_um spare_planner

  # island size for the plan: the cells in row length, with 30% more for the gaps between them
  set island_length 0
  foreach {kind master count} $island_kinds {
    set island_length [expr {$island_length + $count * [[$db findMaster $master] getWidth]}]
  }
  set tie_width [[$db findMaster sg13g2_tielo] getWidth]
  set island_length [expr {$island_length + 6 * $tie_width}]
  set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]

  set layout_dump $build/spare_layout.txt
  set listing [open $layout_dump w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set point [center $inst]
    if {[is_fill $inst]} {
      if {[region_of $point] eq ""} continue
      set box [$inst getBBox]
      puts $listing "free [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [coverage_region $point]"
    } else {
      puts $listing "cell [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] [coverage_region $point]"
    }
  }
  puts $listing "need length [format %.2f [expr {1.3 * [ord::dbu_to_microns $island_length]}]]"
  puts $listing "need flop [ord::dbu_to_microns $flop_width]"
  puts $listing "need flops 2"
  close $listing
  set plan_log [exec python3 $spare_planner $layout_dump $build/spare_islands.txt]
  note $plan_log

  set spare_cells {}
  set islands {}
  set missed {}
  set tie_nets {}
  set listing [open $build/spare_islands.txt]
  foreach line [split [string trim [read $listing]] \n] {
    lassign $line region island x y half_x half_y
    set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set stem spare_${region}_$island
    set members {}
    set low_pins {}
    set high_pins {}
    foreach {kind master count} $island_kinds {
      for {set n 1} {$n <= $count} {incr n} {
        set inst [new_inst $master ${stem}_${kind}_$n $point]
        lappend members $inst
        if {$kind eq "diode"} continue
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "RESET_B"} { lappend high_pins $iterm } else { lappend low_pins $iterm }
        }
      }
    }
    foreach {kind master pins} [list tielo sg13g2_tielo $low_pins tiehi sg13g2_tiehi $high_pins] {
      set tie_kind [expr {$kind eq "tielo" ? "low" : "high"}]
      for {set first 0; set n 1} {$first < [llength $pins]} {incr first $tie_loads; incr n} {
        set tie [new_inst $master ${stem}_${kind}_$n $point]
        set net [new_net ${stem}_${tie_kind}_$n]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
        lappend members $tie
      }
    }
    # ISLANDS_MAY_MISS leaves out an island that finds no room, and lists it, so that a layout too
    # full for its islands still reaches sign-off. The coverage below then names the gap.
    if {[catch {slot_cells [lmap inst $members {list $inst}] $point $half_x $half_y "island $stem"} slotted]} {
      if {![info exists ::env(ISLANDS_MAY_MISS)] || $::env(ISLANDS_MAY_MISS) ne "1"} { error $slotted }
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [string match ${stem}_* [$net getName]]} { lappend tie_nets $net }
        }
        odb::dbInst_destroy $inst
      }
      foreach net [lsort -unique $tie_nets] { odb::dbNet_destroy $net }
      set tie_nets {}
      note "eco: island $stem left out: $slotted"
      lappend missed $stem
      continue
    }
    lassign $slotted half_x half_y
    note "eco: island $stem, [llength $members] cells in a window of [expr {2 * $half_x}] x [expr {2 * $half_y}] um"
    lappend islands [list $region $stem $point $members]
    lappend spare_cells {*}$members
  }
  close $listing
  foreach inst $spare_cells { $inst setDoNotTouch 1 }

  # coverage after legalization, from each island's centre
  set centers [dict create]
  set worst_shift 0
  foreach entry $islands {
    lassign $entry region stem point members
    set middle [island_center $members]
    dict lappend centers $region $middle
    set worst_shift [expr {max($worst_shift, [distance $point $middle])}]
  }
  note [format "eco: %d islands, %d spare cells, island centres within %.1f um of their sites" [llength $islands] [llength $spare_cells] [ord::dbu_to_microns $worst_shift]]
  set spare_set [dict create]
  foreach inst $spare_cells { dict set spare_set $inst 1 }
  set worst [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill $inst] || [dict exists $spare_set $inst]} continue
    set point [center $inst]
    set region [coverage_region $point]
    if {![dict exists $centers $region]} { error "region $region has no island" }
    set least inf
    foreach middle [dict get $centers $region] { set least [expr {min($least, [distance $point $middle])}] }
    if {![dict exists $worst $region] || $least > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $least [plain [$inst getName]]]
    }
  }
  set far 0
  dict for {region entry} $worst {
    lassign $entry least name
    note [format "eco: region %-8s %2d islands, farthest cell %.1f um (%s)" $region [llength [dict get $centers $region]] [ord::dbu_to_microns $least] $name]
    if {$least > $reach_um * $dbu} { incr far }
  }
  if {[llength $missed]} { note "eco: [llength $missed] islands left out for want of room: $missed" }
  if {$far} {
    if {[llength $missed] && $::env(ISLANDS_MAY_MISS) eq "1"} {
      note "eco: $far regions have cells farther than $reach_um um from an island"
    } else {
      error "$far regions have cells farther than $reach_um um from an island"
    }
  }
  return $spare_cells
}
