# Detailed route of the nets that the ECO touched, and antennas as in the 1.0 route

source [file join [file dirname [info script]] .. flow common.tcl]

set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit 3600]

open_scenes eco_place
set block [ord::get_db_block]
set before [llength [$block getInsts]]

detailed_route {*}$route_options -output_drc $build/reports/eco_route_drc.rpt -verbose 1
if {[check_antennas -report_file $build/reports/eco_antennas.txt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options -output_drc $build/reports/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco_antennas.txt
}
puts "eco route: [expr {[llength [$block getInsts]] - $before}] cells added by the antenna repair"

save_stage route
write_def $build/route.def
