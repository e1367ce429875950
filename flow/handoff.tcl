# Views of the routed block for the chip level: the abstract LEF, the nominal extraction, one
# mode's Liberty view at one corner, or the check that reads them back

source [file join [file dirname [info script]] common.tcl]

set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_BUILD)
set design thp_codec
set modes {func shift}

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/work/${design}_bare.lef
} elseif {$view eq "spef"} {
  # One extraction with the platform's rules, which are the kit's nominal ones, scaled later
  # into the slow and the fast corner. The layout stages left the platform's per-via resistance
  # in the database (set_layer_rc), a tenth of the technology LEF's, so the LEF's is put back
  # first as sign-off does.
  read_db $build/final.odb
  restore_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/work/${design}_nominal.spef
} elseif {$view eq "check"} {
  set faults {}
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $handoff/$design.lef
  set libraries {}
  foreach mode $modes {
    foreach corner [dict keys $corner_libraries] {
      lappend libraries ${design}_${mode}_$corner
      read_liberty $handoff/${design}_${mode}_$corner.lib
    }
  }

  # abstract
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$design.lef has no macro $design"
  }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
      lappend faults "LEF pin $name has no shape"
    }
    foreach layer $layers {
      if {$supply ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
        lappend faults "LEF pin $name lies on $layer"
      }
    }
    if {$supply} { lappend supply_pins $name } else { lappend signal_pins $name }
  }
  puts [format "%s.lef: macro %s, class %s, %.2f x %.2f um, %d signal pins, %d supply pins (%s)" \
    $design $design [$master getType] [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength $signal_pins] [llength $supply_pins] [join $supply_pins]]
  if {[$master getType] ne "BLOCK" || ![llength $signal_pins] || ![llength $supply_pins]} {
    lappend faults "$design.lef is no block with signal and supply pins"
  }

  # Liberty, whose bit pins must be the signal pins of the abstract. A bus port is listed beside
  # its bits by some readers.
  set buses [lsort -unique [lmap name $signal_pins {regsub {\[\d+\]$} $name {}}]]
  foreach library $libraries {
    set cells [get_lib_cells -quiet $library/*]
    set names [lmap pin [get_lib_pins -quiet $library/$design/*] {get_name $pin}]
    set bits 0
    foreach name $names {
      if {$name in $signal_pins} { incr bits }
    }
    puts "$library.lib: [llength $cells] cells ([join [lmap cell $cells {get_name $cell}]]), $bits pins"
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      lappend faults "$library.lib does not hold the cell $design alone"
    }
    foreach name $signal_pins {
      if {$name ni $names} { lappend faults "$library.lib lacks the pin $name" }
    }
    foreach name $names {
      if {$name ni $signal_pins && $name ni $buses} {
        lappend faults "$library.lib has the pin $name, which the abstract lacks"
      }
    }
  }

  if {[llength $faults]} {
    error "[llength $faults] faults in the views:\n[join [lrange $faults 0 19] \n]"
  }
  puts "views read back with no fault"
} else {
  # A mode's view at one corner. With several corners in one session the fast view would get the
  # slow clock-to-output, so each corner has a session of its own.
  lassign [split $view _] mode corner
  if {$mode ni $modes || ![dict exists $corner_libraries $corner]} {
    error "unknown view $view, expected lef, spef, check or MODE_CORNER"
  }
  open_stage final $corner
  set ::clock_tree_built 1

  # The SDC is read between two reads of the SPEF, because loads that it sets after the first
  # read would otherwise be timed without the wires.
  read_spef $handoff/${design}_$corner.spef
  read_constraints $handoff/work/${mode}_undriven.sdc
  read_spef $handoff/${design}_$corner.spef

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
}
