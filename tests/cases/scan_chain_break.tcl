# Bad case of the chain extraction: a checkpoint in which chain 3 loses its first link
#
# DESIGN is a good checkpoint (.odb) and BAD_DESIGN the broken copy. The first flop of the
# chain no longer listens to scan_in[3], so the extraction must report a broken chain and
# every flop of it as on no chain.

read_db $::env(DESIGN)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[3]}] getNet]
set cut ""
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set cut [[$iterm getInst] getName]
    $iterm disconnect
    break
  }
}
if {$cut eq ""} {
  puts "scan_in\[3\] drives no SCD pin"
  exit 1
}

write_db $::env(BAD_DESIGN)
puts "scan_in\[3\] no longer reaches $cut"
