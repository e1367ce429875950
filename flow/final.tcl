# Final database, DEF and netlist of the routed design, with the router's own checks

source [file join [file dirname [info script]] common.tcl]

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set results $build/results
file mkdir $results

open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
global_connect
check_placement -verbose

# The router checks its own wiring once more; the counts go to the stage's figures.
utl::teeStringBegin
detailed_route {*}[tool_options ROUTER_CHECK_OPTIONS] -output_drc $build/reports/final_drc.rpt
set log [utl::teeStringEnd]
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
if {$markers eq ""} {
  error "the router's check gave no count of violations"
}
set opens [check_wiring]
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
puts "final: $markers router violations, $opens wiring faults, $antennas antenna violations"

save_stage final
file copy -force $build/final.odb $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
