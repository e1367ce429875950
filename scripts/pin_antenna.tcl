# Antenna values of the abstract's signal pins, from the cells that each port net meets

read_db $::env(FLOW_BUILD)/final.odb
set bare $::env(BARE_LEF)
set target $::env(PIN_LEF)
set block [ord::get_db_block]

proc area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs { set sum [expr {$sum + [lindex $pair 0]}] }
  return $sum
}

# Gate area of every input on the port net (the port buffer, or the clock tree's first buffers),
# and diffusion area of every output and diode on it. An input that meets no cell at all gets a
# gate area of 0, which tells the chip's antenna check that no gate hangs on it.
set gate {}
set diffusion {}
set diodes {}
set unused {}
set faults {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gate_area 0.0
  set diffusion_area 0.0
  set cells 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$mterm getMaster] getName]
    incr cells
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} { set gate_area [expr {$gate_area + [area_sum [$model getGateArea]]}] }
    set diffusion_area [expr {$diffusion_area + [area_sum [$mterm getDiffArea]]}]
    if {[[$mterm getMaster] getType] eq "CORE_ANTENNACELL"} { lappend diodes "$name [[$iterm getInst] getName]" }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {$diffusion_area <= 0} { lappend faults "output $name meets no driver with a diffusion area" }
    dict set diffusion $name $diffusion_area
  } else {
    if {$cells && $gate_area <= 0} { lappend faults "input $name meets [expr {$cells}] cells but no gate area" }
    if {!$cells} { lappend unused $name }
    dict set gate $name $gate_area
    if {$diffusion_area > 0} { dict set diffusion $name $diffusion_area }
  }
}

# The writer's own gate and diffusion lines are replaced: the diffusion area goes after the
# partial areas, the gate area after the oxide model, which is added where the writer left it out.
set listing [open $bare]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set written {}
set pin ""
set pending {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set pending [expr {[dict exists $gate $pin] || [dict exists $diffusion $pin] ? {diffusion gate} : {}}]
  } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA} $line]} {
    continue
  } elseif {"diffusion" in $pending && [regexp {^\s+(ANTENNAMODEL|ANTENNAMAX|PORT)} $line]} {
    if {[dict exists $diffusion $pin]} {
      lappend written [format "    ANTENNADIFFAREA %.4f ;" [dict get $diffusion $pin]]
    }
    set pending [lrange $pending 1 end]
  }
  if {$pending eq "gate" && [regexp {^\s+(ANTENNAMAX|PORT)} $line]} {
    if {[dict exists $gate $pin]} {
      if {![string match *ANTENNAMODEL* [lindex $written end]]} { lappend written "    ANTENNAMODEL OXIDE1 ;" }
      lappend written [format "    ANTENNAGATEAREA %.4f ;" [dict get $gate $pin]]
    }
    set pending {}
  }
  if {[regexp {^\s+ANTENNAMODEL} $line]} {
    if {![string match *ANTENNAMODEL* [lindex $written end]]} { lappend written $line }
    continue
  }
  lappend written $line
}

# every signal pin of the abstract must have its value
set pins {}
foreach {- pin} [regexp -all -inline -line {^  PIN (\S+)} [join $written \n]] { lappend pins $pin }
foreach pin $pins {
  if {![dict exists $gate $pin] && ![dict exists $diffusion $pin] && [$block findBTerm $pin] ne "NULL"
      && [[[$block findBTerm $pin] getNet] getSigType] ni {POWER GROUND}} {
    lappend faults "LEF pin $pin has no antenna value"
  }
}
foreach name [concat [dict keys $gate] [dict keys $diffusion]] {
  if {$name ni $pins} { lappend faults "port $name has no pin in the abstract" }
}
if {[llength $faults]} {
  error "[llength $faults] antenna faults:\n[join [lrange $faults 0 19] \n]"
}

set output [open $target w]
puts $output [join $written \n]
close $output

set gate_values [lsort -real [dict values $gate]]
set diffusion_values [lsort -real [dict values $diffusion]]
puts [format "antenna gate area: %d inputs, %.4f to %.4f um2, %d of them meet no cell (%s)" \
  [llength $gate_values] [lindex $gate_values 0] [lindex $gate_values end] [llength $unused] [join $unused]]
puts [format "antenna diffusion area: %d pins, %.4f to %.4f um2" \
  [llength $diffusion_values] [lindex $diffusion_values 0] [lindex $diffusion_values end]]
puts "diodes on port nets: [llength $diodes] ([join $diodes {, }])"
