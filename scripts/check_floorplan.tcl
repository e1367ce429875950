# Holds a placed thp_codec to its floorplan and scan targets, and exits 1 on any miss
#
# The design is CHECK_DESIGN, a checkpoint (.odb) or a DEF with the kit's LEF views.

# targets
set region_names {north receive west south stack}
set region_utilization_limit [expr {[info exists ::env(FLOOR_REGION_LIMIT)] ? $::env(FLOOR_REGION_LIMIT) : 0.70}]
set macro_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_index_pattern {bank\D{0,3}(\d)}
set bank_orientations {R0 MX R0 MX R0}
set stack_west [expr {[info exists ::env(FLOOR_STACK_WEST)] ? $::env(FLOOR_STACK_WEST) : {220.0 240.0}}]
set back_to_back_gap 2.0
set macro_keepout 1.9
set channel_rows_least 8
set pin_bands {
  tx_pld_* {left north}
  rx_pld_* {left stack}
  tx_sym_* {right north}
  rx_sym_* {right receive}
  reg_* {bottom {}}
  scan_* {bottom {}}
  sym_clk {bottom {}}
  ctl_clk {bottom {}}
  sym_rst_n {bottom {}}
  ctl_rst_n {bottom {}}
}
set chain_clocks {sym_clk sym_clk sym_clk sym_clk sym_clk sym_clk sym_clk ctl_clk}
set synchronizer_pattern {*sync*}
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set top_signal_layer Metal5
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_pin_layer TopMetal1

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/$macro_master.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set misses 0
proc result {item ok text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $item $text]
  if {!$ok} { incr ::misses }
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}
}
proc box_of {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }

# Instances: macros, and cells other than fill.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# --- macros: five banks, stacked bottom up as R0 MX R0 MX R0, on grid, inside the core, apart
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
result macro_count [expr {[llength $banks] == 5}] "[llength $banks] banks of $macro_master"
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
for {set at 0} {$at < [llength $banks]} {incr at} {
  set inst [lindex $banks $at]
  set box [box_of [$inst getBBox]]
  set name [$inst getName]
  set index ""
  regexp $bank_index_pattern $name -> index
  set wanted [lindex $bank_orientations $at]
  result macro_order [expr {$index eq $at}] "$name is bank '$index', position $at from the bottom"
  result macro_orientation [expr {[$inst getOrient] eq $wanted}] "$name is [$inst getOrient], wanted $wanted"
  lassign [$inst getLocation] x y
  result macro_grid [expr {$x % $grid == 0 && $y % $grid == 0}] "$name at ([um $x], [um $y])"
  result macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"
  result macro_in_core [expr {[lindex $box 0] >= [$core xMin] && [lindex $box 1] >= [$core yMin] && [lindex $box 2] <= [$core xMax] && [lindex $box 3] <= [$core yMax]}] "$name lies inside the core"
  set from_west [expr {double([lindex $box 0] - [$die xMin]) / $dbu}]
  result stack_west [expr {$from_west >= [lindex $stack_west 0] && $from_west <= [lindex $stack_west 1]}] "$name is $from_west um from the west edge"
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_of [$other getBBox]]] > 0} {
      result macro_overlap 0 "$name overlaps [$other getName]"
    }
  }
}
if {[llength $banks] == 5} {
  foreach {lower upper} {0 1 2 3} {
    set gap [expr {double([[[lindex $banks $upper] getBBox] yMin] - [[[lindex $banks $lower] getBBox] yMax]) / $dbu}]
    result macro_spacing [expr {abs($gap - $back_to_back_gap) < 0.01}] "banks $lower and $upper are $gap um apart, wanted $back_to_back_gap"
  }
  set stack_box [list [[[lindex $banks 0] getBBox] xMin] [[[lindex $banks 0] getBBox] yMin] [[[lindex $banks 4] getBBox] xMax] [[[lindex $banks 4] getBBox] yMax]]
} else {
  set stack_box [list 0 0 0 0]
}

# --- keep-outs: no cell near a macro, and rows left in the channels between the banks
set crowded 0
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set halo [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlap $halo [box_of [$cell getBBox]]] > 0} {
      incr crowded
      if {$crowded <= 3} { puts "     [$cell getName] lies within $macro_keepout um of [$inst getName]" }
    }
  }
}
result macro_keepout [expr {$crowded == 0}] "$crowded cells within $macro_keepout um of a macro"
if {[llength $banks] == 5} {
  foreach {lower upper} {1 2 3 4} {
    set channel [list [[[lindex $banks $lower] getBBox] xMin] [[[lindex $banks $lower] getBBox] yMax] [[[lindex $banks $upper] getBBox] xMax] [[[lindex $banks $upper] getBBox] yMin]]
    set rows 0
    foreach row [$block getRows] {
      set box [box_of [$row getBBox]]
      if {[overlap $box $channel] > 0 && [lindex $box 1] >= [lindex $channel 1] && [lindex $box 3] <= [lindex $channel 3]} { incr rows }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] && [overlap [box_of [$blockage getBBox]] $channel] > 0} { incr soft }
    }
    result channel_rows [expr {$rows >= $channel_rows_least && $soft > 0}] "channel between banks $lower and $upper: $rows row pieces, $soft soft blockages"
  }
}

# --- regions: present, members inside, utilization of the boxes under the limit
set region_boxes [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { dict lappend region_boxes [$region getName] [box_of $box] }
}
foreach name $region_names {
  if {![dict exists $region_boxes $name]} {
    result region_present 0 "region $name is missing"
    continue
  }
  set boxes [dict get $region_boxes $name]
  set free 0.0
  foreach box $boxes {
    set area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    foreach inst $macros { set area [expr {$area - [overlap $box [box_of [$inst getBBox]]]}] }
    set free [expr {$free + $area}]
  }
  set used 0.0
  set outside 0
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set within 0
    foreach area $boxes { if {[inside $x $y $area]} { set within 1; break } }
    if {$within} { set used [expr {$used + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}] }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq $name && !$within} { incr outside }
  }
  set utilization [expr {$free > 0 ? $used / $free : 1.0}]
  result region_utilization [expr {$utilization <= $region_utilization_limit}] [format "%s at %.1f%% (limit %.0f%%)" $name [expr {100 * $utilization}] [expr {100 * $region_utilization_limit}]]
  result region_members [expr {$outside == 0}] "$name has $outside members outside its boxes"
}

# --- pins on their edges and bands
proc band {name} {
  global region_boxes stack_box
  if {$name eq "stack"} { return [list [lindex $stack_box 1] [lindex $stack_box 3]] }
  if {![dict exists $region_boxes $name]} { return {} }
  lassign [lindex [dict get $region_boxes $name] 0] x1 y1 x2 y2
  list $y1 $y2
}
set placed_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  dict for {pattern wanted} $pin_bands {
    if {[string match $pattern $name]} { set rule $wanted; break }
  }
  if {$rule eq ""} {
    result pin_side 0 "$name has no edge in the targets"
    continue
  }
  lassign $rule side region
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    result pin_side 0 "$name is not placed"
    continue
  }
  set box [box_of [lindex [[lindex $pins 0] getBoxes] 0]]
  lassign $box x1 y1 x2 y2
  set edge [dict get {left 0 bottom 1 right 2 top 3} $side]
  set on_edge [expr {[lindex $box $edge] == [lindex [box_of $die] $edge]}]
  set in_band 1
  if {$region ne ""} {
    lassign [band $region] low high
    set middle [expr {($y1 + $y2) / 2}]
    set in_band [expr {$low ne "" && $middle >= $low && $middle <= $high}]
  }
  if {!$on_edge || !$in_band} {
    result pin_side 0 "$name at ([um $x1], [um $y1]) is not on the $side edge[expr {$region ne "" ? " beside $region" : ""}]"
  }
  incr placed_ports
}
result pin_sides 1 "$placed_ports signal pins checked"

# --- scan chains: traced from scan_in[i] to scan_out[i] through buffers
proc is_buffer {inst} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}
source [file join [file dirname [info script]] spare_cells.tcl]
# The scan data pins and ports that a net reaches, through buffers and inverter pairs.
proc reached {net {inverted 0}} {
  set found {}
  if {!$inverted} {
    foreach bterm [$net getBTerms] { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inverter [string match sg13g2_inv_* [[$inst getMaster] getName]]
    if {[is_buffer $inst] || $inverter} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend found {*}[reached [$out getNet] [expr {$inverted ^ $inverter}]] }
    } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  return $found
}
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$driver findITerm A] }
    if {$clock_pin eq "NULL"} break
    set net [$clock_pin getNet]
  }
  return ""
}

# Spare flops stay off the chains: named spare_*, D, SCD, SCE and CLK tied low, Q open.
set scan_flops 0
set spares 0
foreach inst $cells {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[is_tied_spare $inst]} { incr spares } else { incr scan_flops }
}
set stitched 0
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result chain_ports 0 "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set next [reached $net]
    if {[lsearch -exact [lmap one $next { expr {[string match *dbBTerm* $one] ? [$one getName] : ""} }] "scan_out\[$index\]"] >= 0} {
      set ended 1
      break
    }
    set flops [lmap one $next { expr {[string match *dbITerm* $one] ? [$one getInst] : [continue]} }]
    if {[llength $flops] != 1} { break }
    set last [lindex $flops 0]
    lappend domains [clock_source [$last findITerm CLK]]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} { break }
  }
  incr stitched $length
  lappend lengths $length
  result chain_path $ended "chain $index runs from scan_in\[$index\] through $length flops[expr {$ended ? " to scan_out\[$index\]" : ", and then no single next flop"}]"
  set foreign [lsort -unique [lsearch -all -inline -not -exact $domains $clock]]
  result chain_domain [expr {![llength $foreign]}] "chain $index is clocked by $clock[expr {[llength $foreign] ? ", but also by $foreign" : " only"}]"
  if {$last ne ""} {
    result chain_end [expr {![string match $synchronizer_pattern [$last getName]]}] "chain $index ends on [$last getName]"
  }
}
result chain_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops lie on the chains, $spares spare flops left out (tied, Q open)"
set symbol_lengths [lrange $lengths 0 end-1]
if {[llength $symbol_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$symbol_lengths] - [tcl::mathfunc::min {*}$symbol_lengths]}]
  result chain_balance [expr {$spread <= 1}] "sym_clk chains of $symbol_lengths flops"
}

# --- routing layers and the grid's layers
set top [$tech findLayer $top_signal_layer]
set highest [$block getMaxRoutingLayer]
result routing_layers [expr {$highest > 0 && $highest <= [$top getRoutingLevel] && [$block getMinRoutingLayer] >= 1}] \
  "signal routing on levels [$block getMinRoutingLayer] to $highest, at most [$top getRoutingLevel] ($top_signal_layer)"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result supply_net 0 "$name is missing"
    continue
  }
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  set stray [lsort -unique [lmap layer $layers { expr {$layer in $supply_layers ? [continue] : $layer} }]]
  result supply_layers [expr {[llength $layers] && ![llength $stray]}] "$name has [llength $layers] shapes[expr {[llength $stray] ? ", some on $stray" : ""}]"
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} { incr pins }
      }
    }
  }
  result supply_pins [expr {$pins > 0}] "$name has $pins pins on $supply_pin_layer"
}

# --- supplies: every supply pin of every instance on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 3} { puts "     [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
result supply_connected [expr {$open == 0}] "$open supply pins off their nets"

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
