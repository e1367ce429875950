# Port timing of the block as its Liberty view in a wrapper, against sign-off's timing of the layout

set handoff $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set signoff_run $::env(SIGNOFF_RUN)
set case [expr {[info exists ::env(VIEWS_CASE)] ? $::env(VIEWS_CASE) : ""}]
set design thp_codec
set library ${design}_${mode}_$corner
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# The view may differ from sign-off by 20 ps at a port group. It lumps each port net into its pin
# capacitance, our extraction and timer are not sign-off's, and the delivered SDC counts the
# budgets from one register for both corners where sign-off takes one at each. Release 1.0 came
# within 15 ps. A clock pin that met its tree's root far inside the block put 25 to 30 ps between
# them, which this bound is meant to catch.
set tolerance 0.020

# ports by edge, and the groups that each mode times (shift mode alone times the scan ports)
set groups {west {tx_pld_* rx_pld_*} east {tx_sym_* rx_sym_*} register {reg_*} scan {scan_in* scan_out*}}
set timed [dict get {func {west east register} shift {west east register scan}} $mode]

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $group }
    }
  }
  return ""
}

proc keep_worst {table key slack port} {
  upvar $table worst
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} { set worst($key) [list $slack $port] }
}

# sign-off's slack at each port: inputs by the paths they start, outputs by their own check
set facts $signoff_run/timing/$mode/$corner_name/sta.tsv
set listing [open $facts]
set complete 0
foreach line [split [read $listing] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields - side role - slack endpoint startpoint
      if {![string is double -strict $slack]} { error "$facts: unread slack line: $line" }
      switch $role {
        setup - hold { set port $startpoint; set direction in }
        "output setup" - "output hold" { set port $endpoint; set direction out }
        default continue
      }
      set group [group_of $port]
      if {$group ne ""} { keep_worst signoff [list $group $direction $side] $slack $port }
    }
    end { set complete 1 }
  }
}
close $listing
if {!$complete} {
  error "$facts ends early"
}

# the view in a wrapper that only connects its ports
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $handoff/$library.lib
set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins $library/$design/*] {
  if {[$port is_bus_bit]} continue
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
file mkdir $handoff/work
set wrapper $handoff/work/wrapper_$library.v
set output [open $wrapper w]
puts $output "module wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design wrapper

# Constraints of the delivered SDC. Lines that name pins inside the block are left out, and each
# port budget moves from its reference register to the block's clock pin by that register's clock
# arrival at this corner, which the SDC lists: late arrival for -max, early for -min.
set sdc $handoff/${design}_$mode.sdc
set listing [open $sdc]
set text [read $listing]
close $listing
foreach {- clock at early late} [regexp -all -inline -line {^# arrival (\S+) (\S+) (\S+) (\S+)} $text] {
  dict set arrival $clock $at min $early
  dict set arrival $clock $at max $late
}
set applied 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match current_design* $line]} continue
  if {[regexp {^set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{[^\}]+\}\] (?:-(max|min) )?(\S+) (\[get_ports .*\])$} \
         $line -> direction clock only budget ports]} {
    if {![dict exists $arrival $clock $corner]} {
      error "$sdc gives no $corner arrival of $clock"
    }
    foreach side [expr {$only eq "" ? {max min} : $only}] {
      set shift [dict get $arrival $clock $corner $side]
      set delay [expr {$direction eq "input" ? $budget + $shift : $budget - $shift}]
      eval [list set_${direction}_delay -clock $clock -$side [format %.4f $delay]] $ports
    }
  } elseif {[string match {*get_pins*} $line]} {
    continue
  } else {
    eval $line
  }
  incr applied
}
puts "views: $library.lib in a wrapper, $applied constraints of [file tail $sdc]"
if {$case ne ""} {
  puts "views: bad case [file tail $case]"
  source $case
}

# worst slack of each group, ports that start or end no path left out
foreach port [get_ports *] {
  set group [group_of [get_full_name $port]]
  if {$group eq ""} continue
  set direction [expr {[sta::port_direction $port] eq "input" ? "in" : "out"}]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      keep_worst view [list $group $direction $side] $slack [get_full_name $port]
    }
  }
}

set faults 0
puts [format "group    %-8s %-5s %-5s %9s %9s %9s  %-8s %s" "" ports check view sign-off difference verdict "worst port (view, sign-off)"]
foreach group $timed {
  foreach direction {in out} {
    foreach {side check} {max setup min hold} {
      set key [list $group $direction $side]
      lassign [expr {[info exists view($key)] ? $view($key) : {none -}}] ours our_port
      lassign [expr {[info exists signoff($key)] ? $signoff($key) : {none -}}] theirs their_port
      set difference ""
      set verdict ok
      if {$ours eq "none" || $theirs eq "none"} {
        set verdict "no path"
      } else {
        set ours [format %.4f $ours]
        set theirs [format %.4f $theirs]
        set difference [format %+.4f [expr {$ours - $theirs}]]
        if {abs($difference) > $tolerance} { set verdict "beyond [expr {round($tolerance * 1000)}] ps" }
      }
      if {$verdict ne "ok"} { incr faults }
      puts [format "group %-8s %-5s %-5s %9s %9s %9s  %-8s %s" $group $direction $check $ours $theirs $difference $verdict \
        [expr {$our_port eq $their_port ? $our_port : "$our_port, $their_port"}]]
    }
  }
}
if {$faults} {
  puts "views check failed: $mode $corner, $faults port groups differ from sign-off"
  exit 1
}
puts "views check passed: $mode $corner, [expr {[llength $timed] * 4}] port group checks within [expr {round($tolerance * 1000)}] ps of sign-off"
