# Bad case of the spare report: a copy of the database without the spare islands of the south region
#
# SPARE_DESIGN is the copy, which is written back. Every spare and spare tie of the south region
# and their tie nets go, so the south region keeps its cells and has no island, and the report
# must fail on its coverage.

read_db $::env(SPARE_DESIGN)
set block [ord::get_db_block]

# Spare cells are dont_touch, which the database keeps from being destroyed.
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_south_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  puts "spare case: the design has no spare cell of the south region"
  exit 1
}

set nets 0
foreach net [$block getNets] {
  if {[string match spare_south_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr nets
  }
}

write_db $::env(SPARE_DESIGN)
puts "spare case: $removed spare cells and $nets tie nets of the south region removed"
