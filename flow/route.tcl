# Global route, repair on its wires, antennas, fill and detailed route

source [file join [file dirname [info script]] common.tcl]

set setup_margin 0.05
set hold_margin 0.1
# HOLD_REPAIR_MARGIN covers the gap between the layout tool's extraction and sign-off's. The tree
# stage takes it, and so does the repair on extracted wires after detailed routing. The repair on
# global routes keeps 0.1, since the overflow check follows it and later repair catches up.
set routed_hold_margin [expr {[info exists ::env(HOLD_REPAIR_MARGIN)] ? $::env(HOLD_REPAIR_MARGIN) : $hold_margin}]
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 5400

open_scenes cts
bar_cells
set congestion_report $build/reports/route_congestion.txt

# Global route with the detailed router's share of each layer held back. Routing goes on only
# from a global route without overflow.
routing_adjustments
plan_routes
lassign [route_globally $congestion_report -allow_congestion] edges tracks
puts "global route: $edges gcell edges over capacity, overflow $tracks tracks"

# Repair on the global routes. Cells that move get their routes again at the end.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
lassign [route_globally $congestion_report -end_incremental] edges tracks full
puts "global route after repair: $edges gcell edges over capacity, overflow $tracks tracks"

# The update after repair reroutes only a few passes round the changed nets, so an overflow that
# it leaves gets one full global route.
if {$tracks > 0} {
  lassign [route_globally $congestion_report -allow_congestion] edges tracks full
  puts "global route again in full: $edges gcell edges over capacity, overflow $tracks tracks"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The adjustments hold back part of each layer for the detailed router. A few tracks over them,
# on edges that all keep free tracks, are left to that router, whose violations the final stage
# counts. More than that, or an edge with no free track, stops here.
set free_overflow_limit [expr {[info exists ::env(ROUTE_OVER_CAPACITY)] ? $::env(ROUTE_OVER_CAPACITY) : 4}]
if {$tracks > 0} {
  save_stage route_global
  if {$full > 0 || $tracks > $free_overflow_limit} {
    error "global route overflows by $tracks tracks on $edges gcell edges, $full of them full, so detailed routing is not started"
  }
  puts "global route: $tracks tracks over the adjusted capacity on $edges gcell edges, each with free tracks, left to the detailed router"
}

# antenna diodes on the global routes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_regions
detailed_placement
lassign [route_globally $congestion_report -end_incremental] edges tracks
puts "global route after antenna repair: $edges gcell edges over capacity, overflow $tracks tracks"
check_placement -verbose

# Detailed route, Metal2 to Metal5 for signals, with a wall-clock bound.
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit $route_time_limit]
detailed_route {*}$route_options -verbose 1

# Hold and setup on extracted wires, in both modes at both corners. Hold at the SRAM inputs, with
# hold times near 1 ns at the slow corner, loses some 0.25 ns from the estimate to the extracted
# wires.
restore_cut_resistances
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args $route_options

# Fill, then the router once more to clear anything the fill or the repair left. No decap cells,
# since they break Metal1 spacing on this kit.
filler_placement $fill_cells
global_connect
detailed_route {*}$route_options -output_drc $build/reports/route_drc.rpt -verbose 1

# One more round where the router's own cure left antenna violations.
if {[check_antennas -report_file $build/reports/route_antennas.txt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options -output_drc $build/reports/route_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/route_antennas.txt
}

save_stage route
write_def $build/route.def
