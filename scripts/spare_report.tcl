# Spare islands of a final database: their cells, coverage, clock leaves and route usage nearby

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] regions.tcl]

set checkpoint $::env(SPARE_CHECKPOINT)
set reach 150.0
set tie_limit 8
set leaf_limit 8
set usage_box 40.0
set usage_layers {Metal2 Metal3 Metal4 Metal5}
set problems {}

set report [open $::env(SPARE_REPORT) w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
  flush $::report
}
proc problem {line} {
  lappend ::problems $line
}

# Coverage regions in microns. The stack is split at the SRAMs, which wires on Metal1 to Metal4
# cannot cross, and each part takes its hold rows.
set coverage {
  north {{10.08 786.24 1486.56 986.58} {230.4 782.46 1014.88 786.24}}
  receive {{1014.88 11.34 1486.56 786.24}}
  south {{10.08 11.34 1014.88 264.6}}
  west {{10.08 264.6 230.4 786.24}}
  strip {{230.4 264.6 1014.88 305.46}}
  channel1 {{230.4 436.18 1014.88 511.78}}
  channel2 {{230.4 642.5 1014.88 718.1}}
}
set region_names [dict keys $coverage]

proc coverage_at {x y} {
  dict for {name boxes} $::coverage {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
  }
  return ""
}

# island kinds: master and least count
set kinds {
  inv {sg13g2_inv_2 2} nand2 {sg13g2_nand2_2 2} nor2 {sg13g2_nor2_2 2} nand3 {sg13g2_nand3_1 1}
  a21oi {sg13g2_a21oi_1 1} o21ai {sg13g2_o21ai_1 1} and2 {sg13g2_and2_2 1} xor2 {sg13g2_xor2_1 1}
  mux2 {sg13g2_mux2_2 1} buf {sg13g2_buf_4 2} delay {sg13g2_dlygate4sd3_1 2} flop {sg13g2_sdfrbpq_1 2}
  diode {sg13g2_antennanp 2} tielo {sg13g2_tielo 1} tiehi {sg13g2_tiehi 1}
}

proc kind_count {island kind} {
  if {[dict exists $::island_kinds "$island $kind"]} {
    return [dict get $::island_kinds "$island $kind"]
  }
  return 0
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {box} {
  list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

read_db $checkpoint
set block [ord::get_db_block]

# The placement regions must lie within the coverage regions of the same name, the stack's
# boxes within its three parts, or the table above no longer fits the floorplan.
foreach entry [region_boxes] {
  lassign $entry name x1 y1 x2 y2
  set parts [expr {$name eq "stack" ? {strip channel1 channel2} : [list $name]}]
  set inside 0
  foreach part $parts {
    if {![dict exists $coverage $part]} continue
    foreach box [dict get $coverage $part] {
      lassign $box cx1 cy1 cx2 cy2
      if {$x1 >= $cx1 - 1e-3 && $y1 >= $cy1 - 1e-3 && $x2 <= $cx2 + 1e-3 && $y2 <= $cy2 + 1e-3} { set inside 1 }
    }
  }
  if {!$inside} {
    error "placement region $name ($x1 $y1 $x2 $y2) lies in no coverage region of its name"
  }
}

# Spares and spare ties by island
set islands [dict create]
set island_kinds [dict create]
set island_region [dict create]
set spares {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name]} {
    if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill_* $master]} { lappend cells $inst }
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_([1-9][0-9]*)_([a-z0-9]+)_([1-9][0-9]*)$} $name -> region number kind n] ||
      $region ni $region_names || ![dict exists $kinds $kind]} {
    problem "name $name: not spare_<region>_<island>_<kind>_<n> with a known region and kind"
    continue
  }
  set expected [lindex [dict get $kinds $kind] 0]
  if {$master ne $expected} {
    problem "name $name: master $master, but the $kind kind is $expected"
  }
  if {![$inst isPlaced]} {
    problem "placement: $name is not placed"
    continue
  }
  lappend spares [list $inst $kind]
  set island spare_${region}_$number
  dict lappend islands $island $inst
  dict set island_region $island $region
  dict incr island_kinds "$island $kind"
}

# island centres and kinds
set island_centres [dict create]
set island_sizes [dict create]
set region_islands [dict create]
foreach island [lsort -dictionary [dict keys $islands]] {
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach inst [dict get $islands $island] {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [microns [$box xMin]])}]
    set y1 [expr {min($y1, [microns [$box yMin]])}]
    set x2 [expr {max($x2, [microns [$box xMax]])}]
    set y2 [expr {max($y2, [microns [$box yMax]])}]
  }
  set point [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  dict set island_centres $island $point
  dict set island_sizes $island [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  set region [dict get $island_region $island]
  dict lappend region_islands $region $island
  if {[coverage_at {*}$point] ne $region} {
    problem [format "island %s: centre (%.1f, %.1f) lies outside the %s region" $island {*}$point $region]
  }
  dict for {kind entry} $kinds {
    set count [kind_count $island $kind]
    if {$count < [lindex $entry 1]} {
      problem "island $island: $count $kind ([lindex $entry 0]), at least [lindex $entry 1] expected"
    }
  }
}

say "Spare islands of $checkpoint"
say
say [format "%-22s %-9s %17s %13s %6s  %s" island region "centre (um)" "size (um)" cells \
  [join [dict keys $kinds] " "]]
foreach island [lsort -dictionary [dict keys $islands]] {
  set counts {}
  dict for {kind entry} $kinds {
    lappend counts [format "%*d" [string length $kind] [kind_count $island $kind]]
  }
  say [format "%-22s %-9s (%7.1f, %6.1f) %6.1f x %4.1f %6d  %s" $island [dict get $island_region $island] \
    {*}[dict get $island_centres $island] {*}[dict get $island_sizes $island] \
    [llength [dict get $islands $island]] [join $counts " "]]
}
if {![dict size $islands]} {
  say "no spare islands"
}

# Coverage: every standard cell within reach of an island centre of its own region
set unplaced {}
set astray {}
set coverage_stats [dict create]
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set point [centre [$inst getBBox]]
  set region [coverage_at {*}$point]
  if {$region eq ""} {
    lappend astray [$inst getName]
    continue
  }
  set nearest inf
  if {[dict exists $region_islands $region]} {
    foreach island [dict get $region_islands $region] {
      set nearest [expr {min($nearest, [manhattan $point [dict get $island_centres $island]])}]
    }
  }
  dict update coverage_stats $region entry {
    if {![info exists entry]} { set entry {0 -1 "" {}} }
    lassign $entry count worst worst_cell worst_point
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_point $point
    }
    set entry [list [incr count] $worst $worst_cell $worst_point]
  }
}
if {[llength $unplaced]} {
  problem "coverage: [llength $unplaced] standard cells are not placed, such as [lrange $unplaced 0 2]"
}
if {[llength $astray]} {
  problem "coverage: [llength $astray] standard cells lie in no coverage region, such as [lrange $astray 0 2]"
}

say
say "Coverage: Manhattan distance from each standard cell to the nearest island centre of its region, limit $reach um"
say
say [format "%-9s %6s %7s %13s  %s" region cells islands "worst (um)" "farthest cell (centre in um)"]
foreach region $region_names {
  set island_count [expr {[dict exists $region_islands $region] ? [llength [dict get $region_islands $region]] : 0}]
  if {![dict exists $coverage_stats $region]} {
    say [format "%-9s %6d %7d %13s" $region 0 $island_count -]
    continue
  }
  lassign [dict get $coverage_stats $region] count worst worst_cell worst_point
  if {!$island_count} {
    say [format "%-9s %6d %7d %13s" $region $count 0 "no island"]
    problem "coverage $region: $count standard cells and no island"
    continue
  }
  say [format "%-9s %6d %7d %13.1f  %s (%.1f, %.1f)" $region $count $island_count $worst $worst_cell {*}$worst_point]
  if {$worst > $reach} {
    problem [format "coverage %s: %s at (%.1f, %.1f) is %.1f um from the nearest island, over %.0f um" \
      $region $worst_cell {*}$worst_point $worst $reach]
  }
}

# Spare pins: inputs on tie nets, outputs and diode pins alone on their nets
proc other_pins {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}
set tie_cells [dict create]
foreach entry $spares {
  lassign $entry inst kind
  set name [$inst getName]
  if {![$inst isDoNotTouch]} {
    problem "dont_touch: $name is not dont_touch"
  }
  if {$kind in {tielo tiehi}} {
    dict set tie_cells $inst 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$kind eq "diode" || [$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [other_pins $net]} {
        set role [expr {$kind eq "diode" ? "diode" : "output"}]
        problem "$role $name/$pin: net [$net getName] has other pins ([other_pins $net])"
      }
      continue
    }
    if {[$mterm getIoType] ne "INPUT"} {
      problem "input $name/$pin: a [$mterm getIoType] pin on a spare"
      continue
    }
    set tie [expr {$kind eq "flop" && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$net eq "NULL"} {
      problem "input $name/$pin: no net, $tie expected"
      continue
    }
    set sources {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend sources [$other getInst] }
    }
    set masters [lmap source $sources {[$source getMaster] getName}]
    if {[llength [$net getBTerms]]} { lappend masters port }
    if {$masters ne [list $tie]} {
      set driven [expr {[llength $masters] ? [join $masters " and "] : "nothing"}]
      problem "input $name/$pin: net [$net getName] is driven by $driven, $tie expected"
      continue
    }
    dict set tie_cells [lindex $sources 0] 1
  }
}
foreach tie [dict keys $tie_cells] {
  set output [$tie getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [other_pins [$output getNet]]
  if {$loads > $tie_limit} {
    problem "tie [$tie getName]: $loads loads on [[$output getNet] getName], at most $tie_limit"
  }
}

# Clock trees from the ports through buffers, inverters and clock gates. A leaf is a net of the
# tree that reaches register clock pins. Each net keeps its sink count and its driver's centre.
proc clock_nets {clock} {
  global block
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock with a net"
  }
  set nets [dict create]
  set pending [list [list [$port getNet] [centre [$port getBBox]] $clock]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net point driver
    if {[dict exists $nets [$net getName]]} continue
    set sinks 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^sg13g2_(buf|inv)_\d+$} $master] && $pin eq "A") || ([regexp {^sg13g2_s?lgcp_1$} $master] && $pin eq "CLK")} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [centre [$inst getBBox]] [$inst getName]]
        }
      } elseif {$pin eq "CLK"} {
        incr registers
      }
    }
    dict set nets [$net getName] [list $sinks $registers $driver $point]
  }
  return $nets
}

set leaves [dict create]
set branches [dict create]
foreach clock {sym_clk ctl_clk} {
  set nets [clock_nets $clock]
  set clock_leaves [dict filter $nets script {name entry} {expr {[lindex $entry 1] > 0}}]
  if {![dict size $clock_leaves]} {
    error "the $clock tree reaches no register"
  }
  dict set leaves $clock $clock_leaves
  dict set branches $clock [dict filter $nets script {name entry} {expr {[lindex $entry 1] == 0}}]
}

say
say "Clock leaves with room: the nearest leaf net with fewer than $leaf_limit sinks, distance from the island centre to its driver."
say "Where no leaf of a clock has room, the nearest net higher in its tree with room is given as a branch."
say
dict for {clock clock_leaves} $leaves {
  set room [dict filter $clock_leaves script {name entry} {expr {[lindex $entry 0] < $leaf_limit}}]
  say "$clock: [dict size $clock_leaves] leaves, [dict size $room] with room"
}
say
say [format "%-22s %-8s %-40s %5s %-36s %13s" island clock "leaf net" sinks driver "distance (um)"]

proc nearest_with_room {nets point} {
  set best {}
  set least inf
  dict for {net entry} $nets {
    lassign $entry sinks registers driver driver_point
    if {$sinks >= $::leaf_limit} continue
    set distance [manhattan $point $driver_point]
    if {$distance < $least} {
      set least $distance
      set best [list $net $sinks $driver $distance]
    }
  }
  return $best
}

foreach island [lsort -dictionary [dict keys $islands]] {
  set point [dict get $island_centres $island]
  set clocks [expr {[dict get $island_region $island] eq "south" ? {sym_clk ctl_clk} : {sym_clk}}]
  foreach clock $clocks {
    set best [nearest_with_room [dict get $leaves $clock] $point]
    if {[llength $best]} {
      say [format "%-22s %-8s %-40s %5d %-36s %13.1f" $island $clock {*}$best]
      continue
    }
    set best [nearest_with_room [dict get $branches $clock] $point]
    if {[llength $best]} {
      lassign $best net sinks driver distance
      say [format "%-22s %-8s %-40s %5d %-36s %13.1f" $island $clock "no leaf; branch $net" $sinks $driver $distance]
    } else {
      say [format "%-22s %-8s %s" $island $clock "no net of the tree has room"]
    }
  }
}

# The router skips a net that has wires, so signal wires are removed first and the usage is that
# of a global route of the placement, as in the route margin report. The database is not written.
set_routing_layers -signal $signal_layers
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  $grid resetGrid
}
routing_adjustments
global_route -allow_congestion
set grid [$block getGCellGrid]
if {$grid eq "NULL" || ![llength [$grid getGridX]] || ![llength [$grid getGridY]]} {
  error "the global route left no gcell grid"
}

# gcell edges in microns, the last one at the die edge
set die [$block getDieArea]
set grid_x [concat [lmap value [$grid getGridX] {microns $value}] [microns [$die xMax]]]
set grid_y [concat [lmap value [$grid getGridY] {microns $value}] [microns [$die yMax]]]
set tech [ord::get_db_tech]
set layers [lmap name $usage_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  set layer
}]

# A gcell's usage is the router's usage over the layer's tracks, in which the tracks held back
# for the detailed router count as used, so 100% is a gcell filled to the global route's capacity.
say
say "Global-route usage within $usage_box um around each island centre (signal wires of $unwired nets removed first)"
say
say [format "%-22s %6s%s" island gcells [join [lmap name [concat $usage_layers all] {format "  %17s" "$name mean/worst"}] ""]]
set half [expr {$usage_box / 2}]
foreach island [lsort -dictionary [dict keys $islands]] {
  lassign [dict get $island_centres $island] x y
  set columns {}
  set rows {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set middle [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    if {abs($middle - $x) <= $half} { lappend columns $i }
  }
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set middle [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
    if {abs($middle - $y) <= $half} { lappend rows $j }
  }
  if {![llength $columns] || ![llength $rows]} {
    error "$island: no gcell within $usage_box um"
  }
  set figures {}
  foreach i $columns {
    foreach j $rows {
      set used 0.0
      set tracks 0.0
      foreach layer $layers name $usage_layers {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        if {$capacity > 0} { dict lappend figures $name [expr {100.0 * $usage / $capacity}] }
        set used [expr {$used + $usage}]
        set tracks [expr {$tracks + $capacity}]
      }
      if {$tracks > 0} { dict lappend figures all [expr {100.0 * $used / $tracks}] }
    }
  }
  set text ""
  foreach name [concat $usage_layers all] {
    if {[dict exists $figures $name]} {
      set values [dict get $figures $name]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append text [format "  %9s %7s" [format %.1f%% $mean] [format %.1f%% [tcl::mathfunc::max {*}$values]]]
    } else {
      append text [format "  %17s" "no tracks"]
    }
  }
  say [format "%-22s %6d%s" $island [expr {[llength $columns] * [llength $rows]}] $text]
}

# verdict
say
foreach line $problems {
  say "FAIL $line"
}
if {[llength $problems]} {
  say "spare report: FAIL [llength $problems] problems"
  close $report
  exit 1
}
say "spare report: PASS [dict size $islands] islands, [llength $spares] spare and tie cells, every standard cell within $reach um of an island of its region"
close $report
