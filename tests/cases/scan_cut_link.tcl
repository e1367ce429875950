# Bad case of the scan shift test: a netlist in which one flop is cut out of its chain
#
# tclsh scan_cut_link.tcl NETLIST CHAIN_ORDER BAD_NETLIST ?CHAIN? ?POSITION?
#
# The flop after POSITION takes its scan data from the net that feeds the flop at POSITION,
# so the chain is one flop short while the chain list still gives the full length.

lassign $argv netlist order_file bad_netlist chain position
if {$bad_netlist eq ""} {
  puts stderr "usage: tclsh scan_cut_link.tcl NETLIST CHAIN_ORDER BAD_NETLIST ?CHAIN? ?POSITION?"
  exit 2
}
if {$chain eq ""} { set chain 3 }
if {$position eq ""} { set position 200 }

# the flop at POSITION and the one after it
set skipped ""
set next ""
set channel [open $order_file]
while {[gets $channel line] >= 0} {
  lassign $line index at name
  if {$index != $chain} continue
  if {$at == $position} { set skipped $name }
  if {$at == $position + 1} { set next $name }
}
close $channel
if {$skipped eq "" || $next eq ""} {
  puts stderr "chain $chain has no flops at $position and [expr {$position + 1}]"
  exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Start and end of an instance's connection list; names are escaped identifiers.
proc instance_span {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} { error "instance $name is not in the netlist" }
  set end [string first ");" $text $start]
  list $start $end
}

lassign [instance_span $text $skipped] start end
if {![regexp {\.SCD\(([^)]*)\)} [string range $text $start $end] -> source_net]} {
  error "$skipped has no SCD connection"
}
lassign [instance_span $text $next] start end
set cell [string range $text $start $end]
if {![regexp -indices {\.SCD\([^)]*\)} $cell span]} {
  error "$next has no SCD connection"
}
set cell [string replace $cell [lindex $span 0] [lindex $span 1] ".SCD($source_net)"]
set text [string replace $text $start $end $cell]

set channel [open $bad_netlist w]
puts -nonewline $channel $text
close $channel
puts "chain $chain: $next now takes [string trim $source_net], $skipped is cut out"
