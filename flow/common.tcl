# Views, wire values and checkpoints shared by the layout stages

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(FLOW_BUILD)
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Scan twins of the flops. Synthesis maps to sg13g2_dfrbpq_1 alone, and the others only keep a
# stray flop correct.
set scan_equivalents {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_1
}

# Signals route on Metal2 to Metal5, and Metal1 serves only for pin access. The global router
# leaves part of each layer to the detailed router: Metal2 is crowded by pin access and Metal3 by
# the vias down to it.
set signal_layers Metal2-Metal5
proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

file mkdir $build/reports

proc read_libraries {} {
  global platform sram_dir sram_master
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
}

proc read_physical {} {
  global platform sram_dir sram_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_master.lef
}

# Reads a stage's checkpoint with its timing views and wire values.
proc open_stage {stage} {
  global build platform signal_layers
  read_libraries
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
}

# Reads constraints and stops on any name that matches nothing, since such a line
# silently drops its constraint.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no valid).*$} $log]
  if {[llength $unmatched]} {
    error "$file has [llength $unmatched] lines that match nothing:\n[join $unmatched \n]"
  }
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# The legalizer keeps cells that belong to no group out of every region, and the regions fill the
# core, so repair buffers, tie cells and clock buffers join the region in which they stand, or the
# nearest one where they stand over a macro, before each legalization.
proc join_regions {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set least inf
    foreach area $areas {
      lassign $area x1 y1 x2 y2 group
      set dx [expr {max($x1 - $x, 0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0, $y - $y2)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $least} {
        set least $distance
        set nearest $group
      }
    }
    if {$nearest ne ""} {
      $nearest addInst $inst
      incr joined
    }
  }
  puts "join_regions: $joined cells joined a region"
}
