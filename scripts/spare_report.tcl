# Spare islands of a final database: used spares, stock, coverage, clock leaves and route usage

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] regions.tcl]

set checkpoint $::env(SPARE_CHECKPOINT)
set used_list [expr {[info exists ::env(SPARE_USED)] ? [string trim $::env(SPARE_USED)] : ""}]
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

# island kinds: master and least count
set kinds {
  inv {sg13g2_inv_2 2} nand2 {sg13g2_nand2_2 2} nor2 {sg13g2_nor2_2 2} nand3 {sg13g2_nand3_1 1}
  a21oi {sg13g2_a21oi_1 1} o21ai {sg13g2_o21ai_1 1} and2 {sg13g2_and2_2 1} xor2 {sg13g2_xor2_1 1}
  mux2 {sg13g2_mux2_2 1} buf {sg13g2_buf_4 2} delay {sg13g2_dlygate4sd3_1 2} flop {sg13g2_sdfrbpq_1 2}
  diode {sg13g2_antennanp 2} tielo {sg13g2_tielo 1} tiehi {sg13g2_tiehi 1}
}

proc kind_count {counts island kind} {
  if {[dict exists $counts "$island $kind"]} {
    return [dict get $counts "$island $kind"]
  }
  return 0
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

proc centre {box} {
  list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# index of the span that holds low to high, or -1
proc span_index {spans low high} {
  set index 0
  foreach span $spans {
    lassign $span bottom top
    if {$low >= $bottom - 1e-3 && $high <= $top + 1e-3} { return $index }
    incr index
  }
  return -1
}

read_db $checkpoint
set block [ord::get_db_block]

# Coverage regions are the placement regions, but the stack is split at the SRAMs, which wires on
# Metal1 to Metal4 cannot cross. Its parts are the strip below the lowest SRAM and the channels
# between them, each across the SRAM column and with its hold rows, which lie in no region.
set placement [region_boxes]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [box_microns [$inst getBBox]] }
}
if {![llength $srams]} {
  error "the design has no SRAM macros"
}
set srams [lsort -real -index 1 $srams]
set column_x1 [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 0}]]
set column_x2 [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]]

# gaps of the SRAM column, from the bottom
set gaps [list [list -inf [lindex $srams 0 1]]]
foreach below [lrange $srams 0 end-1] above [lrange $srams 1 end] {
  lappend gaps [list [lindex $below 3] [lindex $above 1]]
}

set coverage [dict create]
set part_spans [dict create]
foreach entry $placement {
  lassign $entry name x1 y1 x2 y2
  if {$name ne "stack"} {
    dict lappend coverage $name [list $x1 $y1 $x2 $y2]
    continue
  }
  set index [span_index $gaps $y1 $y2]
  if {$index < 0 || $x1 < $column_x1 - 1e-3 || $x2 > $column_x2 + 1e-3} {
    error "stack box ($x1 $y1 $x2 $y2) lies in no gap of the SRAM column"
  }
  dict lappend part_spans $index [list $y1 $y2]
}

# hold rows: the part of a row across the SRAM column that lies in no region
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x1 y1 x2 y2
  set x1 [expr {max($x1, $column_x1)}]
  set x2 [expr {min($x2, $column_x2)}]
  if {$x2 <= $x1 || [region_at $placement [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] ne ""} continue
  set index [span_index $gaps $y1 $y2]
  if {![dict exists $part_spans $index]} {
    error "row [$row getName] at y $y1 um lies in no region and in no part of the stack"
  }
  dict lappend part_spans $index [list $y1 $y2]
}

set channels 0
foreach index [lsort -integer [dict keys $part_spans]] {
  set spans [lsort -real -index 0 [dict get $part_spans $index]]
  lassign [lindex $spans 0] low high
  foreach span [lrange $spans 1 end] {
    lassign $span y1 y2
    if {$y1 > $high + 1e-3} {
      error "stack part $index has nothing from y $high to $y1 um"
    }
    set high [expr {max($high, $y2)}]
  }
  if {$index == 0} {
    set name strip
  } else {
    set name channel[incr channels]
  }
  dict set coverage $name [list [list $column_x1 $low $column_x2 $high]]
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

# Used spares, one line each: instance, then the function in free text
set used_spares [dict create]
if {$used_list ne ""} {
  set listing [open $used_list]
  set number 0
  foreach line [split [read $listing] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> name function]} {
      problem "used list line $number: '$line' gives no function"
      continue
    }
    if {[dict exists $used_spares $name]} {
      problem "used list line $number: $name is listed twice"
      continue
    }
    dict set used_spares $name [list $number $function]
  }
  close $listing
}

# Spares and spare ties by island
set islands [dict create]
set island_kinds [dict create]
set island_region [dict create]
set spares {}
set spare_kinds [dict create]
set spare_entries [dict create]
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
  set island spare_${region}_$number
  lappend spares [list $inst $kind $island]
  dict set spare_kinds $name $kind
  dict set spare_entries $name [list $inst $kind $island]
  dict lappend islands $island $inst
  dict set island_region $island $region
  dict incr island_kinds "$island $kind"
}

# The list and the layout must agree, so a listed name must be a spare.
dict for {name entry} $used_spares {
  if {![dict exists $spare_kinds $name]} {
    problem "used list line [lindex $entry 0]: $name is no spare cell of the design"
    dict unset used_spares $name
  }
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
    lassign [box_microns [$inst getBBox]] left bottom right top
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $bottom)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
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
    set count [kind_count $island_kinds $island $kind]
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
    lappend counts [format "%*d" [string length $kind] [kind_count $island_kinds $island $kind]]
  }
  say [format "%-22s %-9s (%7.1f, %6.1f) %6.1f x %4.1f %6d  %s" $island [dict get $island_region $island] \
    {*}[dict get $island_centres $island] {*}[dict get $island_sizes $island] \
    [llength [dict get $islands $island]] [join $counts " "]]
}
if {![dict size $islands]} {
  say "no spare islands"
}

# Pin states. A spare input is tied when its net is driven by a spare tie cell alone, and any
# other net of a spare pin with further pins is a functional net.
proc other_pins {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

proc net_sources {net} {
  set sources {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend sources [$iterm getInst] }
  }
  if {[llength [$net getBTerms]]} { lappend sources port }
  return $sources
}

proc spare_tie {net} {
  set sources [net_sources $net]
  if {[llength $sources] != 1 || $sources eq "port"} { return "" }
  set name [$sources getName]
  if {[dict exists $::spare_kinds $name] && [dict get $::spare_kinds $name] in {tielo tiehi}} {
    return $sources
  }
  return ""
}

proc describe {sources} {
  if {![llength $sources]} { return nothing }
  join [lmap source $sources {
    expr {$source eq "port" ? "a port" : "[$source getName] ([[$source getMaster] getName])"}
  }] " and "
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# used spares and their pins
say
if {$used_list eq ""} {
  say "Used spares: none, no list given"
} else {
  say "Used spares from $used_list: [dict size $used_spares]"
}
if {[dict size $used_spares]} {
  say
  say [format "%-26s %-18s %-6s %s" instance island kind function]
}
dict for {name entry} $used_spares {
  lassign [dict get $spare_entries $name] inst kind island
  say [format "%-26s %-18s %-6s %s" $name $island $kind [lindex $entry 1]]
  foreach iterm [signal_pins $inst] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set direction [string tolower [$mterm getIoType]]
    if {$net eq "NULL"} {
      say [format "    %-8s %-7s open" [$mterm getName] $direction]
      continue
    }
    if {[$iterm isOutputSignal] || $kind eq "diode"} {
      set detail "other pins ([other_pins $net])"
    } elseif {[spare_tie $net] ne ""} {
      set detail "tied by [[spare_tie $net] getName]"
    } else {
      set detail "from [describe [net_sources $net]]"
    }
    say [format "    %-8s %-7s %-40s %s" [$mterm getName] $direction [$net getName] $detail]
  }
}

# Every spare: unused ones as placed, used ones with at least one functional pin
set tie_cells [dict create]
set used_kinds [dict create]
foreach entry $spares {
  lassign $entry inst kind island
  set name [$inst getName]
  set listed [dict exists $used_spares $name]
  if {$listed} {
    dict incr used_kinds "$island $kind"
  }
  if {![$inst isDoNotTouch]} {
    problem "dont_touch: $name is not dont_touch"
  }
  set functional 0
  foreach iterm [signal_pins $inst] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]

    # spare ties: loads on spare inputs alone
    if {$kind in {tielo tiehi}} {
      dict set tie_cells $inst 1
      if {$net eq "NULL"} continue
      set strangers [lmap other [$net getITerms] {
        if {[$other getInst] eq $inst || ([dict exists $spare_kinds [[$other getInst] getName]] && [$other isInputSignal])} continue
        format %s/%s [[$other getInst] getName] [[$other getMTerm] getName]
      }]
      if {[llength [$net getBTerms]]} { lappend strangers "a port" }
      if {![llength $strangers]} continue
      incr functional
      if {!$listed} {
        problem "connected $name/$pin: net [$net getName] reaches [lindex $strangers 0], no spare input, and $name is not on the used list"
      }
      continue
    }

    # outputs and diodes alone on their nets
    if {$kind eq "diode" || [$mterm getIoType] eq "OUTPUT"} {
      if {$net eq "NULL" || ![other_pins $net]} continue
      incr functional
      if {!$listed} {
        set role [expr {$kind eq "diode" ? "diode" : "output"}]
        problem "connected $name/$pin: $role net [$net getName] has other pins ([other_pins $net]), and $name is not on the used list"
      }
      continue
    }
    if {[$mterm getIoType] ne "INPUT"} {
      problem "input $name/$pin: a [$mterm getIoType] pin on a spare"
      continue
    }

    # inputs on tie nets
    set tie_master [expr {$kind eq "flop" && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$net eq "NULL"} {
      problem "untied $name/$pin: no net, $tie_master expected"
      continue
    }
    set sources [net_sources $net]
    if {![llength $sources]} {
      problem "untied $name/$pin: net [$net getName] has no driver, $tie_master expected"
      continue
    }
    set tie [spare_tie $net]
    if {$tie eq ""} {
      incr functional
      if {!$listed} {
        problem "connected $name/$pin: net [$net getName] is driven by [describe $sources], and $name is not on the used list"
      }
      continue
    }
    dict set tie_cells $tie 1
    # A used spare may take either tie, as a NAND2 with one input high is an inverter.
    if {!$listed && [[$tie getMaster] getName] ne $tie_master} {
      problem "tie $name/$pin: net [$net getName] is tied by [$tie getName] ([[$tie getMaster] getName]), $tie_master expected"
    }
  }
  if {$listed && !$functional} {
    problem "used $name: listed as [lindex [dict get $used_spares $name] 1], but its inputs are all tied and its outputs open"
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

# stock: unused spares by island, then by region
say
say "Stock: unused cells by island and kind, used ones taken off, and the total of each region"
say
say [format "%-22s %-9s %5s  %s" island region used [join [dict keys $kinds] " "]]
set region_stock [dict create]
foreach island [lsort -dictionary [dict keys $islands]] {
  set region [dict get $island_region $island]
  set counts {}
  set taken 0
  dict for {kind entry} $kinds {
    set left [expr {[kind_count $island_kinds $island $kind] - [kind_count $used_kinds $island $kind]}]
    incr taken [kind_count $used_kinds $island $kind]
    lappend counts [format "%*d" [string length $kind] $left]
    dict incr region_stock "$region $kind" $left
  }
  dict incr region_stock "$region used" $taken
  say [format "%-22s %-9s %5d  %s" $island $region $taken [join $counts " "]]
}
say
foreach region $region_names {
  if {![dict exists $region_islands $region]} continue
  set counts [lmap kind [dict keys $kinds] {format "%*d" [string length $kind] [dict get $region_stock "$region $kind"]}]
  say [format "%-22s %-9s %5d  %s" "total, [llength [dict get $region_islands $region]] islands" $region \
    [dict get $region_stock "$region used"] [join $counts " "]]
}

# Coverage: every standard cell within reach of an island centre of its own region
say
say "Coverage regions in um: the placement regions, the stack split at the SRAMs into the strip and the channels"
say
foreach region $region_names {
  say [format "%-9s %s" $region [join [lmap box [dict get $coverage $region] {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
}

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

# Clock trees from the ports through buffers, inverters and clock gates. A leaf is a net of the
# tree that reaches register clock pins. Each net keeps its sink count and its driver's centre,
# and each clock the coverage regions of its registers.
set clock_regions [dict create]
proc clock_nets {clock} {
  global block clock_regions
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
        dict set clock_regions $clock [coverage_at {*}[centre [$inst getBBox]]] 1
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
  set region [dict get $island_region $island]
  foreach clock [dict keys $leaves] {
    if {![dict exists $clock_regions $clock $region]} continue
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
say "spare report: PASS [dict size $islands] islands, [llength $spares] spare and tie cells of which [dict size $used_spares] used, every standard cell within $reach um of an island of its region"
close $report
