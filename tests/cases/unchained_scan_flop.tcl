# Bad case of the chain checks: a scan flop on no chain that is not a tied spare
#
# DESIGN is a good checkpoint (.odb) and BAD_DESIGN the copy with one more scan flop, its D, SCD,
# SCE and CLK tied low and RESET_B tied high as on a spare. FLOP_CASE=plain names it unchained_flop,
# so the name alone must keep it counted. FLOP_CASE=spare_loaded names it like a spare but lets Q
# drive a buffer, so the open-Q rule must keep it counted. Either way both checks must fail.

read_db $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set flop_case [expr {[info exists ::env(FLOP_CASE)] ? $::env(FLOP_CASE) : "plain"}]

switch $flop_case {
  plain { set prefix unchained }
  spare_loaded { set prefix spare_south_99 }
  default {
    puts "unknown FLOP_CASE $flop_case"
    exit 1
  }
}

# Supply pins go on VDD and VSS, so that the floorplan check misses on the chains alone.
proc add_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    puts "cannot add $name ($master)"
    exit 1
  }
  foreach iterm [$cell getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect [$::block findNet VDD] }
      GROUND { $iterm connect [$::block findNet VSS] }
    }
  }
  return $cell
}

# flop and its ties
set flop [add_cell sg13g2_sdfrbpq_1 ${prefix}_flop_1]
set low [odb::dbNet_create $block ${prefix}_low_1]
set high [odb::dbNet_create $block ${prefix}_high_1]
[[add_cell sg13g2_tielo ${prefix}_tielo_1] findITerm L_LO] connect $low
[[add_cell sg13g2_tiehi ${prefix}_tiehi_1] findITerm L_HI] connect $high
foreach pin {D SCD SCE CLK} {
  [$flop findITerm $pin] connect $low
}
[$flop findITerm RESET_B] connect $high

# Q into a buffer
if {$flop_case eq "spare_loaded"} {
  set output [odb::dbNet_create $block ${prefix}_flop_1_q]
  [$flop findITerm Q] connect $output
  [[add_cell sg13g2_buf_4 ${prefix}_buf_1] findITerm A] connect $output
}

write_db $::env(BAD_DESIGN)
puts "[$flop getName] added on no chain ($flop_case)"
