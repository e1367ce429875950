# Power estimate of a checkpoint at the typical corner, with the activity of a simulation

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(POWER_STAGE)
set activity_file $::env(POWER_ACTIVITY)
set activity_scope $::env(POWER_SCOPE)
set report_prefix $::env(POWER_REPORTS)/${stage}_power
file mkdir $::env(POWER_REPORTS)

dict set corner_libraries typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
open_stage $stage typ
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_constraints $func_sdc

# Every checkpoint gets wires from the placement, routed or not, so that the figure of a final
# layout calibrates the figure of a trial.
estimate_parasitics -placement

# ports, by the reader's own name match
utl::teeStringBegin
read_saif -scope $activity_scope $activity_file
set log [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $log -> port_pins]} {
  error "read_saif gave no count of annotated pins"
}

# Activity of every signal under the scope, by its flat name. The netlist is flat, and its
# names join the units and generate blocks with dots (u_lms.g_tap[0].tap_i[0]).
set channel [open $activity_file]
set text [read $channel]
close $channel
set tokens [regexp -all -inline {\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+} $text]
set heads {}
set path {}
set values [dict create]
set signals [dict create]
set scopes [dict create]
set duration 0
set time_unit ""
set length [llength $tokens]
for {set index 0} {$index < $length} {incr index} {
  set token [lindex $tokens $index]
  if {$token eq "("} {
    incr index
    set head [lindex $tokens $index]
    if {$head eq "INSTANCE"} {
      incr index
      lappend path [string map {\\ ""} [lindex $tokens $index]]
    }
    lappend heads $head
    continue
  }
  if {$token eq ")"} {
    set head [lindex $heads end]
    set heads [lrange $heads 0 end-1]
    if {$head eq "INSTANCE"} {
      set path [lrange $path 0 end-1]
    } elseif {[lindex $heads end] eq "NET" && [dict size $values]} {
      set full [join $path /]
      if {[string first "$activity_scope/" "$full/"] == 0} {
        set local [lrange $path [llength [split $activity_scope /]] end]
        set name [string map {\\ ""} $head]
        set values [dict merge {T0 0 T1 0 TC 0} $values]
        dict set signals [join [concat $local [list $name]] .] $values
        if {[llength $local]} {
          dict set scopes [join $local .] $name $values
        }
      }
      set values [dict create]
    }
    continue
  }
  switch -- [lindex $heads end] {
    T0 - T1 - TX - TC { dict set values [lindex $heads end] $token }
    DURATION { set duration $token }
    TIMESCALE { append time_unit $token }
  }
}
if {![dict size $signals]} {
  error "$activity_file has no signal under the scope $activity_scope"
}

# densities per nanosecond
if {![regexp {^(\d+)(fs|ps|ns|us)$} $time_unit -> scale unit]} {
  error "$activity_file: time scale '$time_unit' not understood"
}
set nanoseconds [expr {double($duration) * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
if {$nanoseconds <= 0} {
  error "$activity_file: no duration"
}

# Annotation of the output pin that drives a net. Each net is counted once, by the first match.
set annotated [dict create]
proc annotate {iterm values source} {
  global annotated nanoseconds
  if {$iterm eq "NULL"} return
  set known [expr {[dict get $values T0] + [dict get $values T1]}]
  if {$known == 0} return
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $annotated [$net getName]]} return
  set pin [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$pin eq "NULL" || $pin eq ""} return
  set_power_activity -pins $pin -density [expr {[dict get $values TC] / $nanoseconds}] \
    -duty [expr {double([dict get $values T1]) / $known}]
  dict set annotated [$net getName] $source
}

# Cells of the RTL (clock gates, ties) by their instance path, registers by the name that
# synthesis derives from the RTL register (u_acs.acs_decision[0]$_DFF_PN0_), other nets by their
# own name. A register's data input holds the value that the register takes at the next edge, so
# without delays it toggles as often as the output, and it gets the register's activity too.
set registers 0
set registers_found 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $scopes $name]} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [dict exists $scopes $name $pin_name]} {
        annotate $iterm [dict get $scopes $name $pin_name] cell
      }
    }
  }
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* $name]} {
    incr registers
    set register [lindex [split $name $] 0]
    if {[dict exists $signals $register]} {
      incr registers_found
      annotate [$inst findITerm Q] [dict get $signals $register] register
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        foreach iterm [[$data getNet] getITerms] {
          if {[$iterm isOutputSignal]} { annotate $iterm [dict get $signals $register] register_input }
        }
      }
    }
  }
}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $signals $name] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { annotate $iterm [dict get $signals $name] net }
  }
}
set counts [dict create cell 0 register 0 register_input 0 net 0]
foreach source [dict values $annotated] { dict incr counts $source }
set internal_nets [dict size $annotated]
if {$internal_nets == 0} {
  error "no net of the design matched the activity of $activity_file under $activity_scope"
}
if {2 * $registers_found < $registers} {
  error "only $registers_found of $registers registers matched the activity under $activity_scope"
}

# The run must be at the period of the constraints, or every density is off by their ratio.
set sym_clk_period [get_property [get_clocks sym_clk] period]
if {![dict exists $signals sym_clk]} {
  error "$activity_file has no sym_clk under $activity_scope"
}
set simulated_period [expr {2.0 * $nanoseconds / max(1, [dict get $signals sym_clk TC])}]
if {abs($simulated_period / $sym_clk_period - 1.0) > 0.01} {
  error [format "the activity was simulated at a sym_clk period of %.3f ns, the constraints give %.3f ns" \
    $simulated_period $sym_clk_period]
}

# The timer's propagation adds up the densities of a gate's inputs, which in an adder or
# multiplier grows to several transitions per cycle, while in a simulation without delays a net
# of the logic between registers changes at most once per cycle. Every propagated output above
# that bound is held to it.
set bound [expr {1.000001e9 / $sym_clk_period}]
set capped {}
foreach pin [get_pins -hierarchical */* -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "propagated" && $density > $bound && ![get_property $pin is_clock]} {
    lappend capped $pin $duty
  }
}
foreach {pin duty} $capped {
  set_power_activity -pins $pin -density [expr {1.0 / $sym_clk_period}] -duty $duty
}
set capped [expr {[llength $capped] / 2}]

# totals by group
report_power -digits 4 -format json > $report_prefix.groups.json
set channel [open $report_prefix.groups.json]
set groups_text [read $channel]
close $channel
set groups [dict create]
foreach {- group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $groups_text] {
  foreach {- kind watts} [regexp -all -inline {"(\w+)":\s*([-0-9.eE+]+)} $body] {
    dict set groups $group $kind $watts
  }
}
if {![dict exists $groups Total total]} {
  error "the power report has no total"
}

# totals by unit, the first part of the instance name; the cells added by the layout tools go
# under the clock tree or the top level
report_power -instances [get_cells *] -digits 4 -format json > $report_prefix.instances.json
set channel [open $report_prefix.instances.json]
set instances_text [read $channel]
close $channel
set units [dict create]
foreach {- name body} [regexp -all -inline {"name":\s*"([^"]*)",([^\}]*)\}} $instances_text] {
  if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    set unit [expr {[string match clk* $name] ? "clock tree" : [string match spare_* $name] ? "spares" : "top level"}]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  }
  foreach {- kind watts} [regexp -all -inline {"(\w+)":\s*([-0-9.eE+]+)} $body] {
    dict set units $unit $kind [expr {[dict get $units $unit $kind] + $watts}]
  }
}

# summary
set summary [open $report_prefix.txt w]
puts $summary [format "stage %s, typical corner, sym_clk %.3f ns, %s clocks, placement parasitics (estimate)" \
  $stage $sym_clk_period [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
puts $summary [format "activity %s, scope %s, %.1f us simulated at sym_clk %.3f ns" \
  [file tail $activity_file] $activity_scope [expr {$nanoseconds / 1000.0}] $simulated_period]
puts $summary [format "annotated: %d port pins, %d nets (%d register outputs, %d register inputs, %d RTL cell outputs, %d by net name)" \
  $port_pins $internal_nets [dict get $counts register] [dict get $counts register_input] [dict get $counts cell] \
  [dict get $counts net]]
puts $summary [format "registers matched by name: %d of %d" $registers_found $registers]
puts $summary [format "held to one transition per cycle: %d nets" $capped]
puts $summary [format "%-16s %10s %10s %10s %10s" group "internal" "switching" "leakage" "total mW"]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} continue
  puts $summary [format "%-16s %10.3f %10.3f %10.4f %10.3f" $group \
    {*}[lmap kind {internal switching leakage total} {expr {1000.0 * [dict get $groups $group $kind]}}]]
}
puts $summary [format "%-16s %10s %10s %10s %10s" unit "internal" "switching" "leakage" "total mW"]
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "%-16s %10.3f %10.3f %10.4f %10.3f" $unit \
    {*}[lmap kind {internal switching leakage total} {expr {1000.0 * [dict get $units $unit $kind]}}]]
}
puts $summary [format "power estimate: %.2f mW" [expr {1000.0 * [dict get $groups Total total]}]]
close $summary
report_activity_annotation > $report_prefix.annotation.txt
puts [read [set channel [open $report_prefix.txt]]]
close $channel
