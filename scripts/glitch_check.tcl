# Reset and clock nets, their drivers and the edges of every net at the fast corner, for scripts/glitch_peaks.py

source [file join [file dirname [info script]] .. flow common.tcl]

set checkpoint $::env(GLITCH_CHECKPOINT)
set spef $::env(GLITCH_SPEF)
foreach file [list $checkpoint $spef] {
  if {![file exists $file]} { error "missing input: $file" }
}

read_libraries fast
read_db $checkpoint
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} { error "$spef does not fit the checkpoint: $line" }
set ::clock_tree_built 1
read_constraints $func_sdc

# The scan pins are held in this mode but switch in shift mode, so their nets count as aggressors
# with the edges that the timer gives them once the case is lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]

utl::redirectStringBegin
report_units
set units [utl::redirectStringEnd]
if {![regexp -line {^\s*capacitance 1pF$} $units]} { error "capacitance is not reported in pF:\n$units" }

# Net set
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return NULL
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] > 1} { error "[$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

# Walks from the given nets towards their sources through every cell that has no clock input, so
# the buffers, muxes and gates ahead of the pins come in too. A flop, a clock gate or a macro ends
# the walk, and so does a port.
proc fan_in {nets} {
  set found [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [clock_input $inst] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
      lappend nets $input
    }
  }
  dict keys $found
}

set block [ord::get_db_block]
set reset_pins {}
set clock_pins {}
set gate_inputs {}
foreach inst [$block getInsts] {
  set clock [clock_input $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend reset_pins $net }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins $net }
  }
  # The enables of the clock gates are checked too, without the logic ahead of them.
  if {$clock ne "NULL" && [get_property [get_lib_cells [[$inst getMaster] getName]] is_clock_gate]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $clock && [$iterm getNet] ne "NULL"} { lappend gate_inputs [$iterm getNet] }
    }
  }
}

set kinds [dict create]
foreach net [fan_in [lsort -unique $reset_pins]] { dict lappend kinds $net reset }
foreach net [fan_in [lsort -unique $clock_pins]] { dict lappend kinds $net clock }
foreach net [lsort -unique $gate_inputs] { dict lappend kinds $net enable }
if {![dict size $kinds]} { error "no reset or clock net found in $checkpoint" }
puts "glitch nets: [llength [lsort -unique $reset_pins]] at RESET_B pins, [llength [lsort -unique $clock_pins]] at clock pins,\
  [llength [lsort -unique $gate_inputs]] at clock gate enables, [dict size $kinds] with their sources"

# Driving cells of the ports, as the constraints give them
write_sdc $build/constraints.sdc
set channel [open $build/constraints.sdc]
set port_cells [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{?([^\} ]+)\}? .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> cell pin port]} {
    dict set port_cells $port [list $cell $pin]
  }
}
close $channel

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Source of a net's edges: cell, pin and the sharper slew of each edge at its driver, or a port.
proc source_of {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    set pin [pin_of $driver]
    return [list [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName] \
      [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set object [get_ports [$port getName]]
      return [list port [$port getName] [get_property $object slew_min_rise] [get_property $object slew_min_fall]]
    }
  }
  return [list - - - -]
}

# Dump, one record a line with fields split by tabs
set dump [open $::env(GLITCH_DUMP) w]
proc record {args} { puts $::dump [join $args \t] }
foreach file [dict get $corner_libraries fast] { record library $file }
record inputs $checkpoint $spef

dict for {net kind} $kinds {
  set name [$net getName]
  lassign [source_of $net] cell pin
  set source instance
  if {$cell eq "port"} {
    if {![dict exists $port_cells $pin]} { error "port $pin drives $name but has no driving cell in the constraints" }
    lassign [dict get $port_cells $pin] cell pin
    set source port
  } elseif {$cell eq "-"} {
    error "$name has no driver"
  }
  utl::redirectStringBegin
  report_net -digits 6 $name
  set text [utl::redirectStringEnd]
  # one figure, or the least and the greatest of the edges
  if {![regexp -line {^ Pin capacitance: (?:[0-9.]+-)?([0-9.]+)$} $text -> pin_cap]} {
    error "no pin capacitance in the report of $name:\n$text"
  }
  record victim $name [join [lsort -unique $kind] ,] $cell $pin $source [format %.4f [expr {$pin_cap * 1000.0}]]
}

# Every net may be a neighbour.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  record net [$net getName] {*}[source_of $net]
  incr nets
}
record end [dict size $kinds] $nets
close $dump
puts "glitch nets: [dict size $kinds] to check, $nets in all, dump $::env(GLITCH_DUMP)"
