# Scan stitching by location, after global placement

source [file join [file dirname [info script]] common.tcl]

set chain_clocks {sym_clk sym_clk sym_clk sym_clk sym_clk sym_clk sym_clk ctl_clk}
set scan_in_port scan_in
set scan_out_port scan_out
set port_buffer_cell sg13g2_buf_2

# A chain must not end on a synchronizer, whose first stage would then drive the scan output.
set synchronizer_pattern {*sync*}

open_stage global_place
set block [ord::get_db_block]

# The port that clocks a pin, through clock gates and buffers.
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# Every port that switches gets a buffer. The chains reach their ports only here, after the port
# buffering, so a buffer is put between each scan port and its chain, at the port. Returns the net
# that the buffer drives.
proc port_buffer {port net name {driven ""}} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer_cell] $name]
  if {$driven eq ""} {
    set driven [odb::dbNet_create $::block ${name}_net]
  }
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $driven
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $driven
}

# scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    error "scan flop [$inst getName] is clocked by '$clock', which no chain takes"
  }
  dict lappend flops $clock $inst
}

# Each domain's flops are cut into vertical bands of equal count, one a chain. A chain runs
# north through the west half of its band and back south through the east half, so that both
# ends lie near the scan pins on the south edge.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set members [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [dict get $flops $clock]]
  set total [llength $members]
  set first 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
    set part [lrange $members $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {$size / 2}]
    set north [lsort -command {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} [lrange $part 0 [expr {$half - 1}]]]
    set south [lsort -command {apply {{a b} {expr {[lindex [center $b] 1] - [lindex [center $a] 1]}}}} [lrange $part $half end]]
    set chain [concat $north $south]
    # move the last flop that is no synchronizer stage to the end
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
      if {![string match $synchronizer_pattern [[lindex $chain $at] getName]]} break
    }
    if {$at < 0} { error "a chain of $clock holds synchronizer stages only" }
    set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
    dict lappend chains $clock $chain
  }
}

# stitch, chain i from scan_in[i] to scan_out[i]
set used [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  dict incr used $clock
  set chain [lindex [dict get $chains $clock] [expr {[dict get $used $clock] - 1}]]

  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $net
  }
  set net [port_buffer $scan_in $net scan_in_buffer_$index]
  foreach flop $chain {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $net
    set net [output_net $flop]
  }

  # The RTL ties the scan outputs low: drop the tie and drive the port from the chain.
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    set loads 0
    foreach pin [$old getITerms] {
      if {![$pin isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $old
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $scan_out connect $port_net
  port_buffer $scan_out $net scan_out_buffer_$index $port_net
  puts [format "scan chain %d: %-8s %5d flops, last %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
}

# The port buffers join the supply nets by the grid's connection rules.
global_connect

save_stage scan_stitch
