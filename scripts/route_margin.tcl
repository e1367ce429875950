# Global-route headroom of a checkpoint: the flow's global route again with every layer's capacity
# cut by a further share, and the tracks over capacity in each placement region

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] regions.tcl]

set stage $::env(MARGIN_STAGE)
set report_folder $::env(MARGIN_REPORTS)
set cuts {0.0 0.05 0.10 0.15}

open_stage $stage
set block [ord::get_db_block]
file mkdir $report_folder
write_def $report_folder/$stage.def

set region_boxes [region_boxes]

# The router skips a net that has wires, so a routed checkpoint loses them here: the margin is
# that of the placement, as for the tree's checkpoint.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "route margin: wires of $unwired nets removed before routing"
plan_routes

foreach cut $cuts {
  routing_adjustments $cut
  set report $report_folder/${stage}_cut_$cut.rpt
  lassign [route_globally $report -allow_congestion] edges tracks
  set by_region [dict create]
  if {[file exists $report]} {
    set listing [open $report]
    set text [read $listing]
    close $listing
    set entries [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
    foreach entry $entries {
      if {![regexp {^\s*(\w+) congestion} $entry -> direction] ||
          ![regexp {(?:overflow|congestion):(\d+)} $entry -> over] ||
          ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $entry -> x1 y1 x2 y2]} {
        error "$report: unread entry: [string range $entry 0 200]"
      }
      set region [region_at $region_boxes [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set key "[expr {$region eq "" ? "hold rows" : $region}] [string tolower $direction]"
      dict incr by_region $key $over
    }
  }
  set listed [tcl::mathop::+ 0 {*}[dict values $by_region]]
  if {$listed != $tracks} {
    error "cut $cut: the report lists $listed tracks over capacity, the router $tracks"
  }
  set details [lmap {key value} [lsort -stride 2 -index 1 -integer -decreasing $by_region] {format "%s %d" $key $value}]
  puts [format "margin: capacity cut by %2.0f%%: %d gcell edges, %d tracks over%s" [expr {$cut * 100}] \
    $edges $tracks [expr {[llength $details] ? " ([join $details {, }])" : ""}]]
}
