# Global-route usage by layer and placement region, from the congestion heat map of the picture
# tool. A gcell's figure counts the share of the layer's tracks that the flow holds back for the
# detailed router as used, so 100% is a gcell filled to the global router's capacity.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] regions.tcl]

set stage $::env(MARGIN_STAGE)
set report_folder $::env(MARGIN_REPORTS)
set layers {Metal2 Metal3 Metal4 Metal5}
set full 99.5

read_physical
read_def $report_folder/$stage.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
routing_adjustments
global_route -allow_congestion

set region_boxes [region_boxes]

# The heat map fills only once it is drawn.
save_image -width 300 -display_option {{Heat Maps/Routing Congestion} true} $report_folder/${stage}_congestion.png
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set table $report_folder/${stage}_$layer.csv
  gui::dump_heatmap Routing $table
  set listing [open $table]
  gets $listing
  set stats [dict create]
  while {[gets $listing line] >= 0} {
    if {![regexp {^([\d.e+-]+),([\d.e+-]+),([\d.e+-]+),([\d.e+-]+),([\d.e+-]+)$} $line -> x1 y1 x2 y2 value]} {
      error "$table: unread line: $line"
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set name [region_at $region_boxes $x $y]
    if {$name eq ""} continue
    dict update stats $name entry {
      if {![info exists entry]} { set entry {0 0 0.0 0.0} }
      lassign $entry count at_full worst sum
      set entry [list [incr count] [expr {$at_full + ($value >= $full)}] [expr {max($worst, $value)}] [expr {$sum + $value}]]
    }
  }
  close $listing
  if {![dict size $stats]} {
    error "$table: no gcell in any region"
  }
  dict for {name entry} $stats {
    lassign $entry count at_full worst sum
    puts [format "usage: %-7s %-8s gcells %5d, worst %5.1f%%, mean %5.1f%%, at capacity %5.1f%%" \
      $layer $name $count $worst [expr {$sum / $count}] [expr {100.0 * $at_full / $count}]]
  }
}
