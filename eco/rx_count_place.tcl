# Release 1.1 ECO on the routed 1.0 database: the receive symbol counter, placed and repaired

set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow common.tcl]
source $::env(ECO_CONE)
source [file join $eco_dir eco_lib.tcl]

set leaf_fanout 8
set fanout_limit 8
set tree_buffer sg13g2_buf_2
set clock_leaf_buffer sg13g2_buf_4
set hold_cell sg13g2_dlygate4sd3_1
set hold_margin 0.1
set setup_margin 0.3
set window_half_um 45
set prefix eco_rx_count
set report [open $build/reports/eco_place.txt w]

open_eco

# The counter goes to the emptiest window of 60 um near the read-data register, within the south
# region, where the fill shows free sites.
proc free_target {near reach_um window_um} {
  set tile [expr {round(10 * $::dbu)}]
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict incr free "[expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1000}]
  }
  set group [region_of $near]
  set span [expr {round($window_um * $::dbu / 2 / $tile)}]
  set reach [expr {round($reach_um * $::dbu / $tile)}]
  lassign $near x0 y0
  set best $near
  set most -1
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set point [list [expr {$x0 + $dx * $tile}] [expr {$y0 + $dy * $tile}]]
      if {[region_of $point] ne $group} continue
      set area 0
      for {set tx [expr {[lindex $point 0] / $tile - $span}]} {$tx < [lindex $point 0] / $tile + $span} {incr tx} {
        for {set ty [expr {[lindex $point 1] / $tile - $span}]} {$ty < [lindex $point 1] / $tile + $span} {incr ty} {
          if {[dict exists $free "$tx,$ty"]} { incr area [dict get $free "$tx,$ty"] }
        }
      }
      # a window at the edge of the reach counts 10% less
      set score [expr {$area - 0.1 * $area * hypot($dx, $dy) / $reach}]
      if {$score > $most} {
        set most $score
        set best $point
      }
    }
  }
  return $best
}

set decode_point [mean_point [lmap bit {0 8 16 24 31} { center [register u_reg_file.read_data\[$bit\]] }]]
set target [free_target $decode_point 150 60]
note "eco: target [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]] um"

# 1. Cells of the cones. Registers become their scan twins and keep their names, as does the
# clock gate; other cells and nets take the ECO's names. Boundary signals are collected for the
# fanout step.
set created {}
set cone_logic {}
set net_map [dict create]
set boundary [dict create]
set new_registers {}
foreach entry $cone_cells {
  lassign $entry master name pins
  if {[dict exists $scan_equivalents $master]} {
    set master [dict get $scan_equivalents $master]
    set inst [new_inst $master [escaped $name] $target]
    lappend new_registers $inst
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set inst [new_inst $master [escaped $name] $target]
    set clock_gate $inst
  } else {
    set inst [new_inst $master [new_name] $target]
    lappend cone_logic $inst
  }
  lappend created $inst
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    if {[lindex $signal 0] eq "net"} {
      set key [lindex $signal 1]
      if {![dict exists $net_map $key]} {
        set net_name [expr {[regexp {^u_reg_file\.rx_count\[\d+\]$} $key] ? [escaped $key] : "${prefix}_net_[dict size $net_map]"}]
        dict set net_map $key [new_net $net_name]
      }
      $iterm connect [dict get $net_map $key]
    } else {
      dict lappend boundary [list {*}$signal] $iterm
    }
  }
}
note "eco: [llength $created] cells from the cones, [llength $new_registers] registers"
if {[llength $new_registers] != 32} { error "expected 32 new registers" }

# scan pins of the new flops: enable from scan_en, data from the chains (step 5)
foreach flop $new_registers {
  dict lappend boundary {port scan_en} [$flop findITerm SCE]
}

# the counter bits by index
set count_nets [dict create]
foreach flop $new_registers {
  regexp {rx_count\\?\[(\d+)\\?\]} [$flop getName] -> bit
  dict set count_nets $bit [[$flop findITerm Q] getNet]
}

# 2. Read-data patch. Address 0x08 reads 0 in 1.0, so each read-data bit takes the count bit
# ORed in on a read of 0x08. On a read of 0x00 the version field goes from 0x01 to 0x02.
proc patch_cell {master pins {point ""}} {
  if {$point eq ""} { set point $::decode_point }
  set inst [new_inst $master [new_name] $point]
  lappend ::created $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc patch_net {} { new_net "${::prefix}_net_p[incr ::patch_nets]" }
set patch_nets 0

set address_signal [dict create]
foreach bit {0 1 2 3 4 5 6 7} {
  dict set address_signal $bit [list q [plain [[register u_reg_port.held_address\[$bit\]] getName]]]
}
set write_signal [list q [plain [[register u_reg_port.held_write] getName]]]

# address decode, each held bit joining the boundary
set address_high_zero [patch_net]
set inst [patch_cell sg13g2_nor4_1 [list Y $address_high_zero]]
foreach pin {A B C D} bit {7 6 5 4} { dict lappend boundary [dict get $address_signal $bit] [$inst findITerm $pin] }
set address_low_read [patch_net]
set inst [patch_cell sg13g2_nor4_1 [list Y $address_low_read]]
foreach pin {A B C} bit {2 1 0} { dict lappend boundary [dict get $address_signal $bit] [$inst findITerm $pin] }
dict lappend boundary $write_signal [$inst findITerm D]
set read_low_page [patch_net]
patch_cell sg13g2_and2_1 [list A $address_high_zero B $address_low_read X $read_low_page]
set read_count [patch_net]
set inst [patch_cell sg13g2_and2_1 [list A $read_low_page X $read_count]]
dict lappend boundary [dict get $address_signal 3] [$inst findITerm B]
set read_id [patch_net]
set inst [patch_cell sg13g2_nor2b_1 [list B_N $read_low_page Y $read_id]]
dict lappend boundary [dict get $address_signal 3] [$inst findITerm A]

# one cell a bit in front of the read-data register
set read_count_loads {}
set read_id_loads {}
set patched_bits 0
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register u_reg_file.read_data\[$bit\]]
  set data [$flop findITerm D]
  set old [$data getNet]
  $data disconnect
  set merged [patch_net]
  if {$bit == 9} {
    set with_id [patch_net]
    set inst [patch_cell sg13g2_or2_1 [list A $old X $with_id] [center $flop]]
    lappend read_id_loads [$inst findITerm B]
    set old $with_id
  }
  set inst [patch_cell sg13g2_a21o_1 [list A2 [dict get $count_nets $bit] B1 $old X $merged] [center $flop]]
  lappend read_count_loads [$inst findITerm A1]
  if {$bit == 8} {
    set cleared [patch_net]
    set inst [patch_cell sg13g2_nor2b_1 [list B_N $merged Y $cleared] [center $flop]]
    lappend read_id_loads [$inst findITerm A]
    set merged $cleared
  }
  $data connect $merged
  incr patched_bits
}
note "eco: $patched_bits read-data bits patched"

# Starting places: the counter bits in a block of four columns by bit, and every other cell of
# the cones moved a few times to the middle of the cells that it connects to.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach flop $new_registers {
  regexp {rx_count\\?\[(\d+)\\?\]} [$flop getName] -> bit
  $flop setLocation [expr {[lindex $target 0] + round((($bit / 8) - 1.5) * 14 * $dbu)}] \
    [expr {[lindex $target 1] + round((($bit % 8) - 3.5) * 2 * $row_height)}]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $cone_logic {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend points [center [$other getInst]] }
      }
    }
    if {[llength $points]} {
      lassign [mean_point $points] x y
      set box [$inst getBBox]
      $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    }
  }
}

note "eco: [clear_window $created] fill cells cleared round the new cells"
legalize $created

# 4. Fanout. Loads of one signal are split into groups of at most eight by halving along the
# longer side, each group behind a buffer at its middle, until one net with room takes them all.
proc load_point {iterm} { center [$iterm getInst] }

proc split_loads {loads} {
  if {[llength $loads] <= $::fanout_limit} { return [list $loads] }
  set xs [lmap iterm $loads {lindex [load_point $iterm] 0}]
  set ys [lmap iterm $loads {lindex [load_point $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [load_point $a] $axis] - [lindex [load_point $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

set added_buffers {}
proc connect_loads {nets loads cell} {
  set point [mean_point [lmap iterm $loads {load_point $iterm}]]
  set net [net_with_room $nets $point [llength $loads]]
  if {$net ne ""} {
    foreach iterm $loads { $iterm connect $net }
    return
  }
  set inputs {}
  foreach group [split_loads $loads] {
    set buffer [new_inst $cell [new_name] [mean_point [lmap iterm $group {load_point $iterm}]]]
    lappend ::added_buffers $buffer
    set out [new_net "[$buffer getName]_net"]
    [$buffer getFirstOutput] connect $out
    foreach iterm $group { $iterm connect $out }
    lappend inputs [$buffer findITerm A]
  }
  connect_loads $nets $inputs $cell
}

# boundary signals of 1.0
proc anchor_net {signal} {
  lassign $signal kind name pin
  switch $kind {
    q { return [[[find_inst $name] findITerm Q] getNet] }
    pin { return [[[find_inst $name] findITerm $pin] getNet] }
    port { return [[$::block findBTerm $name] getNet] }
    default { error "no anchor of kind $kind" }
  }
}

# The gate hangs on the nearest sym_clk leaf with room: a net of the tree that drives registers.
set clock_pin [dict get $boundary {clock sym_clk}]
dict unset boundary {clock sym_clk}
set leaves {}
foreach net [signal_nets [[$block findBTerm sym_clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
set leaf [net_with_room $leaves [center $clock_gate] [llength $clock_pin]]
if {$leaf eq ""} { error "no sym_clk leaf with room for the clock gate" }
foreach iterm $clock_pin { $iterm connect $leaf }
note "eco: clock gate on leaf [$leaf getName], now [load_count $leaf] loads"

# The gate's own leaves take eight bits each in order. The carry runs from the low bits to the
# high ones through some 30 gates, so the leaves of the upper bytes are fed through one more
# buffer each, the top byte's through two: their later edges give the longest paths of the
# incrementer that much more time. A path from the upper bytes goes only to the upper bytes, to
# the read-data register and to the next scan flop.
set skew_depths {0 0 1 2}
set clock_root_buffer sg13g2_buf_8
set gated [[$clock_gate findITerm GCLK] getNet]
set by_bit [lsort -command {apply {{a b} {
  regexp {\[(\d+)\\?\]} [$a getName] -> x
  regexp {\[(\d+)\\?\]} [$b getName] -> y
  expr {$x - $y}
}}} $new_registers]
foreach flop $by_bit { [$flop findITerm CLK] disconnect }

# The gate has the drive of a size-1 cell, so it drives one strong buffer beside it, and that
# buffer the branch.
set root_buffer [new_inst $clock_root_buffer [new_name] [center $clock_gate]]
set root_net [new_net "[$root_buffer getName]_net"]
[$root_buffer findITerm A] connect $gated
[$root_buffer getFirstOutput] connect $root_net
set clock_buffers [list $root_buffer]
set skew_source [dict create 0 $root_net]
foreach depth $skew_depths first [lsearch -all [lrepeat [llength $skew_depths] x] x] {
  set group [lrange $by_bit [expr {$first * $leaf_fanout}] [expr {($first + 1) * $leaf_fanout - 1}]]
  set point [mean_point [lmap flop $group {center $flop}]]
  for {set level 1} {$level <= $depth} {incr level} {
    if {[dict exists $skew_source $level]} continue
    set skew_buffer [new_inst $clock_leaf_buffer [new_name] $point]
    set skew_net [new_net "[$skew_buffer getName]_net"]
    [$skew_buffer findITerm A] connect [dict get $skew_source [expr {$level - 1}]]
    [$skew_buffer getFirstOutput] connect $skew_net
    dict set skew_source $level $skew_net
    lappend clock_buffers $skew_buffer
  }
  set leaf_buffer [new_inst $clock_leaf_buffer [new_name] $point]
  set leaf_net [new_net "[$leaf_buffer getName]_net"]
  [$leaf_buffer findITerm A] connect [dict get $skew_source $depth]
  [$leaf_buffer getFirstOutput] connect $leaf_net
  foreach flop $group { [$flop findITerm CLK] connect $leaf_net }
  lappend clock_buffers $leaf_buffer
}
if {[llength $by_bit] != $leaf_fanout * [llength $skew_depths]} { error "the counter's leaves do not take every bit" }
lappend added_buffers {*}$clock_buffers
note "eco: [llength $clock_buffers] clock buffers under the gate, the leaves of the upper bytes [join [lrange $skew_depths 2 end] { and }] buffers later than the others"

dict for {signal loads} $boundary {
  set before [llength $added_buffers]
  connect_loads [signal_nets [anchor_net $signal]] $loads $tree_buffer
  note "eco: [llength $loads] loads of [join $signal /] through [expr {[llength $added_buffers] - $before}] buffers"
}

# new nets over the limit: the read select of 0x08
foreach net [list $read_count $read_id] loads [list $read_count_loads $read_id_loads] {
  set before [llength $added_buffers]
  connect_loads [list $net] $loads $tree_buffer
  note "eco: [llength $loads] loads of [$net getName] through [expr {[llength $added_buffers] - $before}] buffers"
}

# 5. Scan. The new flops are spread over the sym_clk chains so that all seven end within one
# flop of each other. Each group goes into its chain at the link whose detour is shortest.
proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# A chain from its scan input, as a list of scan data pins.
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set pins {}
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
          set next $iterm
          break
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} { lappend pending $out }
        }
      }
    }
    if {$next eq ""} break
    if {[llength $pins] > 5000} { error "chain $index does not end" }
    lappend pins $next
    set net [[[$next getInst] findITerm Q] getNet]
  }
  return $pins
}

# A synchronizer's output keeps its single load, so no group goes in after one.
set synchronizer_pattern {*sync*}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  set pins [trace_chain $index]
  set clocks [get_property [sta_pin [[[lindex $pins 0] getInst] findITerm CLK]] clocks]
  if {[lmap clock $clocks {get_name $clock}] eq "sym_clk"} {
    lappend chains [list $index $pins]
  }
}
set chain_count [llength $chains]
if {$chain_count != 7} { error "found $chain_count sym_clk chains, expected 7" }
set total [expr {[llength $new_registers] + [::tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]}]
set base_length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

# the longest chains now get the extra flop, and the chains take the flops west to east
set by_length [lsort -command {apply {{a b} {
  set order [expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}]
  expr {$order != 0 ? $order : [lindex $a 0] - [lindex $b 0]}
}}} $chains]
set wanted [dict create]
foreach chain $by_length {
  dict set wanted [lindex $chain 0] [expr {$base_length + ($longer > 0 ? 1 : 0) - [llength [lindex $chain 1]]}]
  incr longer -1
}
proc chain_x {chain} {
  set xs [lmap pin [lindex $chain 1] {lindex [center [$pin getInst]] 0}]
  expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}
}
set west_to_east [lsort -command {apply {{a b} {expr {[chain_x $a] < [chain_x $b] ? -1 : 1}}}} $chains]
set flops_by_x [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $new_registers]

# A scan link longer than a few tens of microns gets buffers of its own, one at the driving end
# so that the 1.0 net or the counter bit sees only a short stub, and one every 250 um after it.
set bridge_cell sg13g2_buf_2
set bridge_shortest_um 30
set bridge_segment_um 250
proc bridge {net from to} {
  set length [distance $from $to]
  if {$length < $::bridge_shortest_um * $::dbu} { return $net }
  set count [expr {int(ceil($length / ($::bridge_segment_um * $::dbu)))}]
  for {set step 0} {$step < $count} {incr step} {
    set point [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $step / double($count))}] \
      [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $step / double($count))}]]
    set buffer [new_inst $::bridge_cell [new_name] $point]
    lappend ::added_buffers $buffer
    [$buffer findITerm A] connect $net
    set net [new_net "[$buffer getName]_net"]
    [$buffer getFirstOutput] connect $net
  }
  return $net
}

set first 0
set scan_links {}
foreach chain $west_to_east {
  lassign $chain index pins
  set count [dict get $wanted $index]
  if {$count < 0} { error "chain $index is longer than the balance allows" }
  if {$count == 0} continue
  set group [lsort -command {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} \
    [lrange $flops_by_x $first [expr {$first + $count - 1}]]]
  incr first $count

  # the link A -> B with the shortest detour through the group
  set head [center [lindex $group 0]]
  set tail [center [lindex $group end]]
  set best ""
  set least inf
  for {set at 1} {$at < [llength $pins]} {incr at} {
    set from [center [[lindex $pins [expr {$at - 1}]] getInst]]
    set to [center [[lindex $pins $at] getInst]]
    set detour [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]}]
    if {[string match $::synchronizer_pattern [[[lindex $pins [expr {$at - 1}]] getInst] getName]]} continue
    if {$detour < $least} {
      set least $detour
      set best $at
    }
  }
  set link [lindex $pins $best]
  set net [$link getNet]
  $link disconnect
  set net [bridge $net [net_point $net] $head]
  foreach flop $group {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  $link connect [bridge $net $tail [center [$link getInst]]]
  lappend scan_links [[lindex $group 0] findITerm SCD] $link
  note [format "eco: chain %d takes %d flops after %s, %d long, detour %.0f um" $index $count \
    [plain [[[lindex $pins [expr {$best - 1}]] getInst] getName]] [expr {[llength $pins] + $count}] [ord::dbu_to_microns $least]]
}
if {$first != [llength $new_registers]} { error "only $first of [llength $new_registers] new flops went into chains" }

note "eco: [clear_window $added_buffers 10] fill cells cleared round the buffers"
legalize $added_buffers

# 6. Timing of the new and touched paths, and delay cells where hold is short. The new flops are
# clocked after the gate and their own leaves, so the link from an earlier chain flop into the
# first of them is the path to watch. Sign-off's parasitics stand for every unchanged net when
# ECO_SPEF_DIR names them; new and touched nets are estimated from the placement.
proc endpoint_pins {} {
  set pins {}
  foreach flop $::new_registers {
    foreach pin {D SCD SCE RESET_B} { lappend pins [$flop findITerm $pin] }
  }
  foreach pin {GATE SCE} { lappend pins [$::clock_gate findITerm $pin] }
  for {set bit 0} {$bit < 32} {incr bit} { lappend pins [[register u_reg_file.read_data\[$bit\]] findITerm D] }
  foreach {- link} $::scan_links { lappend pins $link }
  return $pins
}

set hold_cells [repair_round [concat $created $added_buffers] endpoint_pins]

# 7. Fill back, new fill, and a new global route of the touched nets
set new_cells [concat $created $added_buffers $hold_cells]
reroute_touched [finish_placement $new_cells]

save_stage eco_place
