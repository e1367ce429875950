# Clock insertion, skew, slew, port-register skew and SRAM clock lead of a routed checkpoint, one
# corner and mode a session

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set hold_margin $::env(CLOCK_HOLD_MARGIN)
set port_skew_limit $::env(CLOCK_PORT_SKEW_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set sram_count 5
set sram_inputs 65
set spef [file join $::env(CLOCK_SPEF_DIR) [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
set failures {}

# design and the corner's own parasitics
if {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
}
read_libraries $corner
read_db $::env(CLOCK_CHECKPOINT)
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
  error "$spef does not fit the checkpoint: $line"
}
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# A driver without parasitics is allowed only where its net has no load (unused SRAM outputs,
# register port bits that nothing reads).
proc exactly {name} {
  string map {[ \\[ ] \\]} $name
}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set bare {}
foreach name [regexp -all -inline -line {^ \S+$} $listing] {
  set name [string trim $name]
  set driver [get_ports -quiet [exactly $name]]
  if {![llength $driver]} { set driver [get_pins [exactly $name]] }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 2]"
}

# Late clock arrival of the rising edge, with the derates, as the timing reports give it.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || !(abs($time) < 1e6)} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != $sram_count} {
  error "$sram_count SRAMs expected, [llength $srams] found"
}
set sram_names [lmap sram $srams { get_full_name $sram }]

# register clock pins of each clock, SRAMs left out
set arrivals {}
foreach clock {sym_clk ctl_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {$register in $sram_names} continue
    dict set arrivals $register [arrival $pin]
    lappend times [list [dict get $arrivals $register] $register]
  }
  if {![llength $times]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] least least_at
  lassign [lindex $times end] greatest greatest_at
  puts [format "clock %-8s %-6s %-5s %9d %10.3f %13.3f %9.3f  %s, %s" $clock $corner $mode [llength $times] \
    $least $greatest [expr {$greatest - $least}] $least_at $greatest_at]
}

# Port registers of each clock against their mean arrival. The sym_clk ports are all but the
# register port, the clocks, the resets and scan, and the ctl_clk ports are the register port.
set block [ord::get_db_block]
set port_skews {}
foreach clock {sym_clk ctl_clk} {
  set ports 0
  set times {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(sym_clk|ctl_clk|sym_rst_n|ctl_rst_n|scan_)} $name]} continue
    if {($clock eq "ctl_clk") != [string match reg_* $name]} continue
    set registers [port_registers $port]
    if {[llength $registers]} { incr ports }
    foreach iterm $registers {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict set times [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
    }
  }
  if {![dict size $times]} {
    lappend failures "no port reaches a $clock register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set skew -1.0
  dict for {register time} $times {
    if {abs($time - $mean) > $skew} {
      set skew [expr {abs($time - $mean)}]
      set farthest $register
    }
  }
  dict set port_skews $clock $skew
  puts [format "ports %-8s %-6s %-5s %5d %9d %9.3f %10.3f %13.3f %9.3f  %s" $clock $corner $mode $ports \
    [dict size $times] $mean [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] \
    $skew $farthest]
  if {$skew > $port_skew_limit} {
    lappend failures [format "%s port register %s arrives %.3f ns from their mean, over the %.3f ns limit" \
      $clock $farthest $skew $port_skew_limit]
  }
}

# Clock slew at every register and SRAM clock pin and at the input of every buffer, inverter and
# clock gate of the trees, walked from each clock port. The walk must meet every register that
# the timer clocks, so that no branch goes unchecked. The 150 ps limit is one of register clock
# pins: the SRAM clock pins, which hang on early nets of the tree for their lead, and the inputs
# of tree cells are reported beside it and not held to it.
set tree_cells {^sg13g2_(buf|inv|lgcp|slgcp)_}
set clock_slews {}
foreach clock {sym_clk ctl_clk} {
  set worst {register -1.0 macro -1.0 tree -1.0}
  set worst_slew -1.0
  set pins 0
  set over 0
  set sinks 0
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[regexp $tree_cells [[$inst getMaster] getName]]} {
        set kind tree
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[get_property $pin is_register_clock]} {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        incr sinks
      } else {
        error "the $clock tree reaches [get_full_name $pin], neither a clock pin nor a tree cell"
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
      }
      dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
      if {$kind ne "register"} continue
      incr pins
      if {$slew > $slew_limit} { incr over }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set clocked [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
  if {$sinks != $clocked} {
    error "the walk of the $clock tree meets $sinks clock pins, the timer clocks $clocked registers"
  }
  dict set clock_slews $clock $worst_slew
  puts [format "slew %-8s %-6s %-5s %5d %5d %14s %10s %15s  %s" $clock $corner $mode $pins $over \
    {*}[lmap kind {register macro tree} {
      if {[dict get $worst $kind] < 0} { string cat - } else { format %.3f [dict get $worst $kind] }
    }] $worst_pin]
  if {$worst_slew > $slew_limit} {
    lappend failures [format "%s clock slew %.3f ns at %s, over the %.3f ns limit (%d of %d register clock pins)" \
      $clock $worst_slew $worst_pin $slew_limit $over $pins]
  }
}

proc register_arrivals {cells} {
  global arrivals
  set times {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $arrivals $name]} { lappend times [dict get $arrivals $name] }
  }
  return $times
}

# Each SRAM against its channel registers: those that launch its inputs and those that capture
# its outputs. The lead is their mean arrival less the A_CLK arrival. The least lead counts from
# the earliest launching register, which is the one that sets hold at the inputs.
set sram_hold inf
foreach sram $srams name $sram_names {
  set clock_time [arrival [get_pins [exactly $name]/A_CLK]]
  set hold inf
  set timed {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[get_full_name $pin] eq "$name/A_CLK" || ![string is double -strict $slack] || !(abs($slack) < 1e6)} continue
    lappend timed $pin
    set hold [expr {min($hold, $slack)}]
  }
  if {[llength $timed] != $sram_inputs} {
    lappend failures "[llength $timed] inputs of $name have a hold check, $sram_inputs expected"
  }
  set launching [register_arrivals [get_fanin -to $timed -startpoints_only -only_cells]]
  set capturing [register_arrivals [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] \
    -endpoints_only -only_cells]]
  if {![llength $launching] || ![llength $capturing]} {
    error "$name: [llength $launching] launching and [llength $capturing] capturing registers"
  }
  set channel [concat $launching $capturing]
  set lead [expr {[tcl::mathop::+ {*}$channel] / [llength $channel] - $clock_time}]
  set least_lead [expr {[tcl::mathfunc::min {*}$launching] - $clock_time}]
  puts [format "sram %-34s %-6s %-5s %10.3f %6d %7d %9.3f %15.3f %10.3f %6d" $name $corner $mode $clock_time \
    [llength $launching] [llength $capturing] $lead $least_lead $hold [llength $timed]]
  set sram_hold [expr {min($sram_hold, $hold)}]
  if {$hold < $hold_margin} {
    lappend failures [format "%s: hold slack %.3f ns at its inputs, below the %.3f ns margin" $name $hold $hold_margin]
  }
}

# A branch named by the clock gate that starts it: arrival at each register behind it, and the
# slew at those clock pins and at its buffers' inputs against the clock slew limit.
if {[info exists ::env(CLOCK_BRANCH)] && $::env(CLOCK_BRANCH) ne ""} {
  set gate [$block findInst $::env(CLOCK_BRANCH)]
  if {$gate eq "NULL"} {
    error "no clock gate $::env(CLOCK_BRANCH)"
  }
  set sinks {}
  set inputs {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins "[string map {\\ ""} [exactly [$inst getName]]]/[[$iterm getMTerm] getName]"]
      lappend inputs $pin
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $pin
      }
    }
  }
  if {![llength $sinks]} {
    error "the branch of $::env(CLOCK_BRANCH) reaches no register"
  }
  set times [lmap pin $sinks {arrival $pin}]
  set slew 0.0
  foreach pin $inputs {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} { error "no slew at [get_full_name $pin]" }
    set slew [expr {max($slew, $value)}]
  }
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  puts [format "branch %-34s %-6s %-5s %9d %10.3f %13.3f %9.3f %10.3f" $::env(CLOCK_BRANCH) $corner $mode \
    [llength $sinks] $least $greatest [expr {$greatest - $least}] $slew]
  if {$slew > $slew_limit} {
    lappend failures [format "%s: clock slew %.3f ns in its branch, over the %.3f ns limit" $::env(CLOCK_BRANCH) $slew $slew_limit]
  }
}

# verdict with the session's figures
proc by_clock {figures} {
  join [lmap clock {sym_clk ctl_clk} {
    expr {[dict exists $figures $clock] ? [format "%s %.3f" $clock [dict get $figures $clock]] : "$clock none"}
  }] ", "
}
set summary [format "SRAM input hold %.3f ns (margin %s), port-register skew %s ns (limit %s), clock slew %s ns (limit %s)" \
  $sram_hold $hold_margin [by_clock $port_skews] $port_skew_limit [by_clock $clock_slews] $slew_limit]
if {[llength $failures]} {
  puts "FAIL $corner $mode: $summary"
  foreach failure $failures { puts "FAIL $corner $mode: $failure" }
  exit 1
}
puts "PASS $corner $mode: $summary"
