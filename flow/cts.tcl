# Clock trees, then repair of setup and hold at both corners

source [file join [file dirname [info script]] common.tcl]

# tree settings
set leaf_fanout 8
set tree_skew 0.2
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The SRAMs are clocked ahead of their channel registers, which eases hold at the macro inputs
# and gives the read path time.
set sram_advance 0.5

# repair settings
set setup_margin 0.1
set hold_margin [expr {[info exists ::env(HOLD_REPAIR_MARGIN)] ? $::env(HOLD_REPAIR_MARGIN) : 0.1}]

open_stage place both
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
bar_cells
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder balances through the clock gates, and the leaves keep to Liberty's fanout
# limit of 8. Without a skew bound it would skew registers on purpose, which moves the port
# registers away from the mean arrival that the port budgets count from. Only the root net gets
# the wide-spaced rule, since the tree's nets cross the crowded corners of the stack.
clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $tree_skew -buf_list $tree_buffers \
  -apply_ndr root_only

# The tree builder puts each root near the middle of its sinks, up to 0.9 mm from the clock pin,
# and the chip's clock driver would then drive that wire. A strong buffer at the pin drives it
# instead.
set clock_port_buffer sg13g2_buf_16
set core [$block getCoreArea]
foreach clock_port {sym_clk ctl_clk} {
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $clock_port_buffer -net $clock_port -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_root
}

# The rows all belong to regions, so the tree's buffers join the region in which they stand
# before legalization.
join_regions
detailed_placement

# Port budgets follow the tree.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Each SRAM clock pin moves up its tree to the net whose arrival comes closest to the mean
# arrival at its channel registers less the advance. Nets that already drive the fanout limit
# are passed over.
set report [open $build/reports/cts_sram_clock.txt w]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set registers [channel_registers $macro]
  set mean [average_clock_arrival $registers]
  set target [expr {$mean - $sram_advance}]

  set net [$clock_pin getNet]
  set best $net
  set best_error [expr {abs([pin_clock_arrival $clock_pin] - $target)}]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set error [expr {abs([pin_clock_arrival [[$driver getInst] findITerm A]] - $target)}]
    if {$loads < $leaf_fanout && $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set old [[$clock_pin getNet] getName]
  if {$best ne [$clock_pin getNet]} {
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best

    # A leaf buffer that drove only the SRAM is left with no load, and goes.
    if {[llength [$old_net getITerms]] == 1} {
      set leaf [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old_net
    }
  }
  estimate_parasitics -placement
  set arrival [pin_clock_arrival $clock_pin]
  puts $report [format "%-40s registers %3d mean %.3f ns, clock pin %.3f ns, ahead by %.3f ns (from %s to %s)" \
    [$macro getName] [llength $registers] $mean $arrival [expr {$mean - $arrival}] $old [$best getName]]
}
close $report
puts [read [set channel [open $build/reports/cts_sram_clock.txt]]]
close $channel

# With PORT_REGISTER_SKEW set, a port register that arrives farther than that from the mean of its
# clock's port registers moves to the leaf of its own branch, within 150 um and with room under
# the fanout limit, whose arrival comes closest to the mean. The port budgets count from that
# mean, so a late input register or an early output register eats into them.
proc clock_branch {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

if {[info exists ::env(PORT_REGISTER_SKEW)] && $::env(PORT_REGISTER_SKEW) ne ""} {
  set port_skew $::env(PORT_REGISTER_SKEW)
  set port_reach [expr {round(150 * [$block getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [clock_branch $net] $net $driver
  }
  set report [open $build/reports/cts_port_registers.txt w]
  foreach clock {sym_clk ctl_clk} {
    set registers [clock_port_registers $clock]
    set mean [average_clock_arrival $registers]
    set moved 0
    foreach register $registers {
      set arrival [pin_clock_arrival $register]
      if {abs($arrival - $mean) <= $port_skew} continue
      set net [$register getNet]
      set point [center_of [$register getInst]]
      set best ""
      set best_error [expr {abs($arrival - $mean)}]
      dict for {leaf driver} [dict get $leaves [clock_branch $net]] {
        if {$leaf eq $net || [llength [$leaf getITerms]] - 1 >= $leaf_fanout} continue
        if {[distance_of [center_of [$driver getInst]] $point] > $port_reach} continue
        set error [expr {abs([pin_clock_arrival $driver] - $mean)}]
        if {$error < $best_error} {
          set best $leaf
          set best_error $error
        }
      }
      if {$best eq ""} {
        puts $report [format "%s %s: %.3f ns from the mean %.3f ns, no leaf within reach comes closer" $clock \
          [[$register getInst] getName] [expr {$arrival - $mean}] $mean]
        continue
      }
      $register disconnect
      $register connect $best
      incr moved
      puts $report [format "%s %s: %.3f ns from the mean %.3f ns, moved from %s to %s (%.3f ns)" $clock \
        [[$register getInst] getName] [expr {$arrival - $mean}] $mean [$net getName] [$best getName] $best_error]
    }
    puts $report "$clock: $moved of [llength $registers] port registers moved, limit $port_skew ns"
    estimate_parasitics -placement
  }
  close $report
  puts [read [set channel [open $build/reports/cts_port_registers.txt]]]
  close $channel
}

# Setup repair does not see recovery at the reset pins, so it may neither shrink nor remove the
# buffers of the reset trees, which it would take for cells on paths with slack to spare.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

join_regions
detailed_placement

# Legalization moves some hold buffers, so hold is checked and mended once more.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

save_stage cts
