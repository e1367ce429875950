# Detailed route of the nets that the ECO touched, and antennas as in the 1.0 route

source [file join [file dirname [info script]] .. flow common.tcl]

set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit 3600]

# The spare islands of a fresh layout take the same route under stage names of their own.
set from_stage [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "eco_place"}]
set to_stage [expr {[info exists ::env(ECO_ROUTE_TO)] ? $::env(ECO_ROUTE_TO) : "route"}]
open_scenes $from_stage
set block [ord::get_db_block]
set before [llength [$block getInsts]]

detailed_route {*}$route_options -output_drc $build/reports/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $build/reports/eco_antennas.txt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options -output_drc $build/reports/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco_antennas.txt
}
puts "eco route: [expr {[llength [$block getInsts]] - $before}] cells added by the antenna repair"

save_stage $to_stage
write_def $build/$to_stage.def
