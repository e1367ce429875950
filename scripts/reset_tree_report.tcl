# Reset trees of a routed checkpoint in shift mode at the slow corner: levels, buffers, loads,
# insertion delay from the root buffer's input and the worst recovery slack at the loads

source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries slow
read_db $::env(RESET_CHECKPOINT)

# Each tree's buffers are named reset_tree_<net>_<level>_<index>; its root is the one buffer of
# its highest level.
set block [ord::get_db_block]
set trees [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^reset_tree_(.+)_(\d+)_(\d+)$} [$inst getName] -> root level index]} continue
  dict lappend trees $root [list $level $inst]
}
if {![dict size $trees]} { error "no reset tree in $::env(RESET_CHECKPOINT)" }

set spef [file join $::env(RESET_SPEF_DIR) slow_1p08V_125C.spef]
if {![file exists $spef]} { error "no parasitics of the slow corner: $spef" }
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} { error "$spef does not fit the checkpoint: $line" }
set ::clock_tree_built 1
read_constraints $shift_sdc

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || !(abs($time) < 1e6)} { error "no arrival at [get_full_name $pin]" }
  return $time
}

set report [open $::env(RESET_REPORT) w]
puts $report [format "%-12s %6s %7s %6s %12s %12s %12s %12s" net levels buffers loads "root (ns)" "least (ns)" "greatest (ns)" "slack (ns)"]
dict for {root members} $trees {
  set levels [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
  set tops {}
  foreach member $members {
    if {[lindex $member 0] == $levels} { lappend tops [lindex $member 1] }
  }
  if {[llength $tops] != 1} { error "reset tree $root has [llength $tops] buffers at its top level" }
  set top [lindex $tops 0]
  set start [arrival [get_pins [$top getName]/A]]

  set loads {}
  set pending [list [[$top findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match reset_tree_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set times [lmap pin $loads {arrival $pin}]
  set slack inf
  foreach pin $loads {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6} { set slack [expr {min($slack, $value)}] }
  }
  if {$slack == inf} { error "reset tree $root: no load has a recovery check" }
  puts $report [format "%-12s %6d %7d %6d %12.3f %12.3f %12.3f %12.3f" $root $levels [llength $members] [llength $loads] \
    $start [expr {[tcl::mathfunc::min {*}$times] - $start}] [expr {[tcl::mathfunc::max {*}$times] - $start}] $slack]
}
close $report
puts [read [set channel [open $::env(RESET_REPORT)]]]
close $channel
puts "reset trees: [dict size $trees] reported"
