# Placement regions of the loaded design as boxes in microns, and the region at a point

proc region_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    }
  }
  if {![llength $boxes]} {
    error "the design has no placement regions"
  }
  return $boxes
}

# Points in no region lie in the hold rows of the channels or in the lanes.
proc region_at {boxes x y} {
  foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
  }
  return ""
}
