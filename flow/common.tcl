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
# A cut takes a further share of every layer, to measure headroom.
set routing_adjustment_values {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# ROUTE_ADJUSTMENTS gives other values, as layer and share pairs.
if {[info exists ::env(ROUTE_ADJUSTMENTS)] && $::env(ROUTE_ADJUSTMENTS) ne ""} {
  set routing_adjustment_values $::env(ROUTE_ADJUSTMENTS)
}
proc routing_adjustments {{cut 0.0}} {
  foreach {layer value} $::routing_adjustment_values {
    set_global_routing_layer_adjustment $layer [expr {$value + $cut}]
  }
}

file mkdir $build/reports

# Options that only the layout tool knows, given by the make include of the tools
proc tool_options {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Runs a global route and returns its overflow over the adjusted capacity: gcell edges, tracks and
# edges without a free track.
# The congestion report is written only where the route overflows, so an old one is removed first.
proc route_globally {report args} {
  file delete -force $report
  # A route without overflow keeps the markers of an earlier one and writes them to its report.
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  # ROUTE_CRITICAL_NETS sets the share of nets that the router weighs by slack, which routes
  # the others round them.
  if {[info exists ::env(ROUTE_CRITICAL_NETS)] && $::env(ROUTE_CRITICAL_NETS) ne "" && "-end_incremental" ni $args} {
    lappend args -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)
  }
  utl::teeStringBegin
  global_route -congestion_report_file $report {*}$args
  set log [utl::teeStringEnd]
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set listing [open $report]
    foreach line [split [read $listing] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr edges
        incr tracks [expr {$usage - $capacity}]
      }
    }
    close $listing
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $log -> logged_edges logged_tracks]} {
    set edges [expr {max($edges, $logged_edges)}]
    set tracks [expr {max($tracks, $logged_tracks)}]
  }
  # the third figure counts the edges over the adjusted capacity that have no free track left
  set full [expr {$edges > 0 && ![regexp {GRT-9010\][^\n]*all have free tracks} $log] ? $edges : 0}]
  list $edges $tracks $full
}

# Timing views by corner: slow 1.08 V 125 C, fast 1.32 V -40 C (the SRAM's fast view is at -55 C).
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# The platform's wire values set a per-via resistance of a tenth of the technology LEF's in the
# database. Extraction for timing puts the LEF's values back, as sign-off does.
proc restore_cut_resistances {} {
  global platform
  set listing [open $platform/lef/sg13g2_tech.lef]
  set text [read $listing]
  close $listing
  set tech [ord::get_db_tech]
  set restored 0
  foreach {- layer body} [regexp -all -inline -line {^LAYER (\S+)\s*$((?:\n(?!END ).*)*)} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr restored
    }
  }
  if {!$restored} {
    error "no cut layer resistance found in the technology LEF"
  }
}

# One corner, or "both" for repair, which then sees setup and hold at each.
proc read_libraries {{corner slow}} {
  global corner_libraries
  if {$corner eq "both"} {
    define_corners slow fast
    dict for {name files} $corner_libraries {
      foreach file $files { read_liberty -corner $name $file }
    }
  } else {
    foreach file [dict get $corner_libraries $corner] { read_liberty $file }
  }
}

# Cells that no repair, tree or legalization may add: latches, tri-state drivers, clock gates,
# fill and the flops that have no scan twin.
proc bar_cells {} {
  set_dont_use {
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1
  }
}

proc read_physical {} {
  global platform sram_dir sram_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_master.lef
}

# Reads a stage's checkpoint with its timing views and wire values.
proc open_stage {stage {corner slow}} {
  global build platform signal_layers
  read_libraries $corner
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
}

# Reads constraints and stops on any name that matches nothing, since such a line
# silently drops its constraint.
proc read_constraints {file {mode ""}} {
  utl::teeStringBegin
  set failed [catch {read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no valid).*$} $log]
  if {[llength $unmatched]} {
    error "$file has [llength $unmatched] lines that match nothing:\n[join $unmatched \n]"
  }
}

# Repair after the tree: both modes at both corners in one session, four scenes, so that hold is
# mended on the shift paths too (the scan ports are cut in the functional mode). The functional
# mode leaves scan_en free, as placement did, so that its buffer tree stays timed.
proc open_scenes {stage} {
  global build platform signal_layers corner_libraries func_sdc shift_sdc
  dict for {corner files} $corner_libraries {
    foreach file $files { read_liberty $file }
  }
  read_db $build/$stage.odb
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
  set ::clock_tree_built 1
  read_constraints $func_sdc func
  read_constraints $shift_sdc shift
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set libraries {}
      foreach file [dict get $corner_libraries $corner] {
        lappend libraries [file rootname [file tail $file]]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  set_mode func
  unset_case_analysis [get_ports scan_en]
}

# Clock arrival at an instance pin, latest edge of the corners loaded.
proc pin_clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Clock pins of the registers that read or write an SRAM directly (its channel registers).
proc channel_registers {macro} {
  set clock_pin [$macro findITerm A_CLK]
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$iterm eq $clock_pin || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set register_clock [[$other getInst] findITerm CLK]
      if {$register_clock ne "NULL" && [$other getInst] ne $macro} { lappend registers $register_clock }
    }
  }
  lsort -unique $registers
}

proc average_clock_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [pin_clock_arrival $iterm]}] }
  expr {$sum / max(1, [llength $iterms])}
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# The legalizer keeps cells that belong to no group out of every region, so the cells that the
# layout tools add join the region in which they stand, or the nearest one where they stand over a
# macro, before each legalization. One that stands in the hold rows, which lie outside every
# region, stays out of all of them. The tree builder puts its buffers into a group of its own
# choosing, which can lie far from where it placed them, so added cells are sorted afresh each
# time. Cells of the netlist (names from the units, or the top level's _N_) keep their groups.
proc join_regions {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set changed 0
  set free 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set group [$inst getGroup]
    set added [expr {![regexp {^(u_|_\d+_$)} [$inst getName]]}]
    if {$group ne "NULL" && !$added} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set least inf
    foreach area $areas {
      lassign $area x1 y1 x2 y2 region_group
      set dx [expr {max($x1 - $x, 0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0, $y - $y2)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $least} {
        set least $distance
        set nearest $region_group
      }
    }
    if {$least > 0} {
      foreach row $rows {
        lassign $row x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set nearest ""
          break
        }
      }
    }
    if {$nearest eq $group || ($nearest eq "" && $group eq "NULL")} continue
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$nearest ne ""} {
      $nearest addInst $inst
      incr changed
    } else {
      incr free
    }
  }
  puts "join_regions: $changed added cells joined a region, $free stay in the hold rows"
}

# Clock pins of the registers that a port reaches through buffers and hold cells
proc port_registers {port} {
  set registers {}
  set net [$port getNet]
  set input [expr {[$port getIoType] eq "INPUT"}]
  set nets [expr {$net eq "NULL" ? {} : [list $net]}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set next [expr {$input ? [$inst getFirstOutput] : [$inst findITerm A]}]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
      }
    }
  }
  return $registers
}

# Clock pins of the registers of a clock's data ports: the register port for ctl_clk, every other
# port but the clocks, resets and scan for sym_clk
proc clock_port_registers {clock} {
  set registers {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[regexp {^(sym_clk|ctl_clk|sym_rst_n|ctl_rst_n|scan_)} $name]} continue
    if {($clock eq "ctl_clk") != [string match reg_* $name]} continue
    lappend registers {*}[port_registers $port]
  }
  lsort -unique $registers
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_of {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets that a unit's registers drive into another unit, followed through buffers and inverters
proc unit_bus_nets {from_pattern to_pattern {below ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $from_pattern [$inst getName]]} continue
    if {$below ne "" && [lindex [$inst getLocation] 1] >= $below} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pending [list [$iterm getNet]]
      set path {}
      set reaches 0
      while {[llength $pending] && [llength $path] < 16} {
        set pending [lassign $pending net]
        lappend path $net
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} continue
          set load [$pin getInst]
          set master [[$load getMaster] getName]
          if {[string match $to_pattern [$load getName]]} {
            set reaches 1
          } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [$load getGroup] ne "NULL"} {
            set out [$load getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        }
      }
      if {$reaches} { lappend found {*}$path }
    }
  }
  lsort -unique $found
}

# Routing plans of the compact die, set before each global route: the metric buses from the branch
# metrics to add-compare-select, the survivor write buses and bank 0's read words on Metal4 and
# Metal5 (METRIC_BUS_LAYERS, WRITE_BUS_LAYERS, READ_BUS_LAYERS), so that they leave Metal2 and
# Metal3 to the local wiring, and double spacing on the nets of SPACED_NETS, which
# neighbours could otherwise disturb.
proc plan_routes {} {
  set block [ord::get_db_block]
  if {[info exists ::env(METRIC_BUS_LAYERS)] && $::env(METRIC_BUS_LAYERS) ne ""} {
    set nets [lmap net [unit_bus_nets u_branch_metric* u_acs*] {
      expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}
    }]
    if {![llength $nets]} { error "no metric bus net found" }
    {*}[tool_options NET_LAYERS_COMMAND] $::env(METRIC_BUS_LAYERS) [get_nets $nets]
    puts "route plan: [llength $nets] metric bus nets on $::env(METRIC_BUS_LAYERS)"
  }
  if {[info exists ::env(WRITE_BUS_LAYERS)] && $::env(WRITE_BUS_LAYERS) ne ""} {
    set nets [lmap net [unit_bus_nets u_acs* write_entry*] {
      expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]}
    }]
    if {![llength $nets]} { error "no survivor write net found" }
    {*}[tool_options NET_LAYERS_COMMAND] $::env(WRITE_BUS_LAYERS) [get_nets $nets]
    puts "route plan: [llength $nets] survivor write nets on $::env(WRITE_BUS_LAYERS)"
  }
  # Bank 0's read words run west along its strip under the stack to the traceback and the output.
  if {[info exists ::env(READ_BUS_LAYERS)] && $::env(READ_BUS_LAYERS) ne ""} {
    set stack_bottom inf
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set stack_bottom [expr {min($stack_bottom, [lindex [$inst getLocation] 1])}] }
    }
    set nets {}
    foreach unit {u_rx_output* u_traceback*} {
      lappend nets {*}[unit_bus_nets u_survivor.capture_word* $unit $stack_bottom]
    }
    set nets [lsort -unique [lmap net $nets { expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]} }]]
    if {![llength $nets]} { error "no read word net of bank 0 found" }
    {*}[tool_options NET_LAYERS_COMMAND] $::env(READ_BUS_LAYERS) [get_nets $nets]
    puts "route plan: [llength $nets] read word nets of bank 0 on $::env(READ_BUS_LAYERS)"
  }
  space_nets
}

# Double spacing on the nets that SPACED_NETS lists. Nets of the spare islands exist only once the
# island stage has placed them, so the route stage passes over names it doesn't find and the island
# stage, which calls this with EVERY set, requires them all.
proc space_nets {{every 0}} {
  set block [ord::get_db_block]
  if {[info exists ::env(SPACED_NETS)] && $::env(SPACED_NETS) ne ""} {
    set rule [$block findNonDefaultRule double_spacing]
    if {$rule eq "NULL"} {
      create_ndr -name double_spacing -spacing *2
    }
    set listing [open $::env(SPACED_NETS)]
    set names [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $listing] ""]]
    close $listing
    set spaced 0
    foreach name $names {
      if {[$block findNet $name] eq "NULL"} {
        if {$every} { error "$::env(SPACED_NETS): no net $name" }
        continue
      }
      assign_ndr -ndr double_spacing -net $name
      incr spaced
    }
    puts "route plan: $spaced of [llength $names] listed nets at double spacing"
  }
}
