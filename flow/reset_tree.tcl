# Planned buffer trees on the reset nets, sourced by the detailed placement stage when
# RESET_TREE_FANOUT is set. Each net that drives more reset pins than that fanout gets a tree:
# leaves of at most that many loads, clustered by place, and above them levels that split their
# area four ways, so that no stage reaches across the block. Repair would string slew and fanout
# buffers across the block on the bypass of shift mode, so the trees' nets and buffers are
# dont_touch and only the net from the root's driver is left to repair.

set reset_fanout $::env(RESET_TREE_FANOUT)
set reset_branching 4
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]
set db [ord::get_db]

# Splits {x y item} entries into groups of at most FANOUT by halving along the wider spread.
proc split_by_place {entries fanout} {
  if {[llength $entries] <= $fanout} { return [list $entries] }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide_x >= $wide_y ? 0 : 1}] $entries]
  set half [expr {[llength $entries] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
  }
  if {$resets > $reset_fanout} { lappend roots $net }
}
if {![llength $roots]} { error "reset tree: no net drives more than $reset_fanout reset pins" }

set tree_cells {}
set tree_nets {}
foreach root $roots {
  regsub -all {[^A-Za-z0-9_]} [$root getName] _ root_name
  set entries {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend entries [list $x $y $iterm]
  }
  set sinks [llength $entries]

  # Leaves first, then a level above each until one buffer drives the whole tree.
  set level 0
  set count 0
  while {[llength $entries] > 1} {
    incr level
    set master [$db findMaster [lindex $reset_buffers [expr {min($level, [llength $reset_buffers]) - 1}]]]
    set next {}
    set index 0
    foreach group [split_by_place $entries [expr {$level == 1 ? $reset_fanout : $reset_branching}]] {
      set name reset_tree_${root_name}_${level}_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend tree_cells $buffer
      lappend tree_nets $net
      [$buffer findITerm X] connect $net
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set entries $next
  }
  [lindex $entries 0 2] connect $root
  puts "reset tree: $root_name, $sinks loads, $level levels, $count buffers, leaves of at most $reset_fanout loads, $reset_branching branches above"
}
foreach cell $tree_cells { $cell setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }
global_connect
