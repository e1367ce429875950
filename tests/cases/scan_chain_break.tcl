# Bad case of the chain extraction: a checkpoint in which chain 3 loses its first link
#
# DESIGN is a good checkpoint (.odb) and BAD_DESIGN the broken copy. The first flop of the
# chain no longer listens to scan_in[3], so the extraction must report a broken chain and
# every flop of it as on no chain.

read_db $::env(DESIGN)
set block [ord::get_db_block]

# The port may reach the chain through its input buffer or delay cell.
set pending [list [[$block findBTerm {scan_in[3]}] getNet]]
set cut ""
while {[llength $pending] && $cut eq ""} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set cut [$inst getName]
      $iterm disconnect
      break
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
if {$cut eq ""} {
  puts "scan_in\[3\] drives no SCD pin"
  exit 1
}

write_db $::env(BAD_DESIGN)
puts "scan_in\[3\] no longer reaches $cut"
