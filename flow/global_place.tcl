# Global placement, timing-driven

source [file join [file dirname [info script]] common.tcl]

set placement_density 0.70
set capture_gap 2.5
set spread_cells {u_traceback* u_rx_output* u_survivor._*}
set spread_sites 4
set write_entry_buffer sg13g2_buf_2
set write_entry_inset 6.0

open_stage power
read_constraints $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow leaves scan_en free, so that repair buffers it and sees the shift paths.
unset_case_analysis [get_ports scan_en]

# The traceback and the output select among the read words of all five banks, which turn north or
# south at the west end of the stack. Spacing their cells out spreads those turns over the strip.
set_placement_padding -instances [get_cells $spread_cells] -left $spread_sites -right $spread_sites

# The regions fill the core, and the placer would put cells of its own buffering outside every
# region, so it leaves the netlist alone. Repair follows once the chains are stitched.
# PLACEMENT_ROUTE_TARGET lowers the share of routing capacity that the placer fills before it
# swells cells, for a die where the route has little headroom.
set routability_options {}
if {[info exists ::env(PLACEMENT_ROUTE_TARGET)] && $::env(PLACEMENT_ROUTE_TARGET) ne ""} {
  set routability_options [list -routability_target_rc_metric $::env(PLACEMENT_ROUTE_TARGET)]
}
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0 \
  {*}$routability_options

# Capture registers sit at their SRAM output pins, because a read leaves about 1.5 ns for wire
# and setup. They move there after global placement, with a buffer that repair put before one,
# and legalization finds their sites.
proc move_near {inst x box above} {
  set master [$inst getMaster]
  set gap [expr {round($::capture_gap * $::dbu)}]
  set y [expr {$above ? [$box yMax] + $gap : [$box yMin] - $gap - [$master getHeight]}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
}
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set above [expr {$y > ([$box yMin] + [$box yMax]) / 2}]
    set loads [[$pin getNet] getITerms]
    foreach load $loads {
      set cell [$load getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        move_near $cell $x $box $above
        lappend loads {*}[[[$cell getFirstOutput] getNet] getITerms]
      }
    }
    foreach load $loads {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$flop findITerm SCD] eq "NULL"} continue
      move_near $flop $x $box $above
      incr moved
    }
  }
}
puts "global placement: $moved capture registers moved to their SRAM pins"

# Write registers go to the data pins that they drive, so that the write data enter each channel
# at its east end and run only as far as their bits, which leaves the west end of the channel to
# the read words.
set moved 0
set write_registers {}
foreach flop [$block getInsts] {
  if {[$flop findITerm SCD] eq "NULL"} continue
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach load [$net getITerms] {
    set macro [$load getInst]
    if {[[$macro getMaster] getName] eq $sram_master && [string match A_DIN* [[$load getMTerm] getName]]} {
      lappend pins $load
    }
  }
  if {![llength $pins]} continue
  set x 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
  }
  set x [expr {$x / [llength $pins]}]
  set pin [lindex $pins 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  move_near $flop $x $box [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
  lappend write_registers $flop
  incr moved
}
puts "global placement: $moved write registers moved to their SRAM pins"

# The three copies of a write bit share one net from add-compare-select, which the router would
# join by a trunk round the nearer end of the stack. A buffer in front of each copy at the east
# end of its channel makes the fan-out happen there.
set stack_east 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq $sram_master} {
    set stack_east [expr {max($stack_east, [[$macro getBBox] xMax])}]
  }
}
set entry_x [expr {double($stack_east) / $dbu - $write_entry_inset}]
foreach flop $write_registers {
  set y [lindex [$flop getLocation] 1]
  insert_buffer -buffer_cell $write_entry_buffer -load_pins [list "[$flop getName]/D"] \
    -location [list $entry_x [expr {double($y) / $dbu}]] -buffer_name write_entry -net_name write_entry
}
puts "global placement: [llength $write_registers] write entry buffers at x $entry_x um"

insert_buffer -buffer_cell sg13g2_buf_2 -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffer

# Port buffers go to their pins. The placer pulls them to their loads, up to 1 mm in from the
# pin for the payload inputs, and the chip's driver and antenna check would then see that wire.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin_box [$port getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    if {[$port getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set master [$buffer getMaster]
    set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $left $bottom
    incr moved
  }
}
puts "global placement: $moved port buffers moved to their pins"

join_regions

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
