# Bad case of the reset check: a netlist in which one output flop has lost its reset
#
# tclsh reset_drop.tcl NETLIST BAD_NETLIST ?REGISTER?
#
# The flop whose name starts with REGISTER gets its reset pin tied inactive. With the default,
# the tx_sym_valid register, the output still turns 0 one clock edge after the rest of the
# symbol domain, which the check must catch.

lassign $argv netlist bad_netlist register
if {$bad_netlist eq ""} {
  puts stderr "usage: tclsh reset_drop.tcl NETLIST BAD_NETLIST ?REGISTER?"
  exit 2
}
if {$register eq ""} { set register u_precoder.tx_sym_valid }

set channel [open $netlist]
set text [read $channel]
close $channel

# the flop, by its escaped name with the cell type suffix of synthesis
set start [string first "\\$register\$" $text]
if {$start < 0} {
  puts stderr "no flop named $register in $netlist"
  exit 1
}
set end [string first ");" $text $start]
set cell [string range $text $start $end]
if {![regexp -indices {\.RESET_B\([^)]*\)} $cell span]} {
  puts stderr "$register has no reset pin"
  exit 1
}
set cell [string replace $cell [lindex $span 0] [lindex $span 1] ".RESET_B(1'b1)"]
set text [string replace $text $start $end $cell]

set channel [open $bad_netlist w]
puts -nonewline $channel $text
close $channel
puts "$register: reset tied inactive in $bad_netlist"
