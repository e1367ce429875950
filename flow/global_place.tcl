# Global placement, timing-driven

source [file join [file dirname [info script]] common.tcl]

set placement_density 0.70
set capture_gap 2.5

open_stage power
read_constraints $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow leaves scan_en free, so that repair buffers it and sees the shift paths.
unset_case_analysis [get_ports scan_en]

# The regions fill the core, and the placer would put cells of its own buffering outside every
# region, so it leaves the netlist alone. Repair follows once the chains are stitched.
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0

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
join_regions

estimate_parasitics -placement
report_wns
report_tns

save_stage global_place
