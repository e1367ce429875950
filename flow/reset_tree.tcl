# Planned buffer trees on the reset nets, for the detailed placement stage when
# RESET_TREE_FANOUT is set. Each net that drives more reset pins than that fanout gets a tree:
# leaves of at most that many loads, clustered by place, and above them levels that split their
# area four ways, so that no stage reaches across the block. Repair would string slew and fanout
# buffers across the block on the bypass of shift mode, so the trees' nets and buffers are
# dont_touch and only the net from the root's driver is left to repair.

set reset_branching 4
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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

# The driver pin of each reset net that drives more than FANOUT reset pins
proc reset_roots {fanout} {
  set roots {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set resets 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$resets <= $fanout} continue
    if {$driver eq ""} { error "reset tree: net [$net getName] has no driving cell" }
    # flops without a reset have RESET_B tied high
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lappend roots [list [[$driver getInst] getName] [[$driver getMTerm] getName] [$net getName]]
  }
  if {![llength $roots]} { error "reset tree: no net drives more than $fanout reset pins" }
  return $roots
}

# Buffers that repair put on a root net come out first, so that the tree starts from the loads.
proc strip_buffers {driver} {
  set names {}
  set pending [list [$driver getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend names [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if {[llength $names]} { remove_buffers {*}$names }
  return [llength $names]
}

proc build_reset_trees {roots fanout} {
  global reset_branching reset_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tree_cells {}
  set tree_nets {}
  foreach root $roots {
    lassign $root driver_name pin root_name
    set driver [[$block findInst $driver_name] findITerm $pin]
    set stripped [strip_buffers $driver]
    set root [$driver getNet]
    regsub -all {[^A-Za-z0-9_]} $root_name _ root_name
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
    set resets [llength [lsearch -all [lmap entry $entries {[[lindex $entry 2] getMTerm] getName}] RESET_B]]
    if {$resets <= $fanout} { error "reset tree: $root_name drives $resets reset pins once repair's buffers are out" }

    # Leaves first, then a level above each until one buffer drives the whole tree.
    set level 0
    set count 0
    while {[llength $entries] > 1} {
      incr level
      set master [$db findMaster [lindex $reset_buffers [expr {min($level, [llength $reset_buffers]) - 1}]]]
      set next {}
      set index 0
      foreach group [split_by_place $entries [expr {$level == 1 ? $fanout : $reset_branching}]] {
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
    puts "reset tree: $root_name, $sinks loads, $level levels, $count buffers, leaves of at most $fanout loads, $reset_branching branches above, $stripped repair buffers removed"
  }
  foreach cell $tree_cells { $cell setDoNotTouch 1 }
  foreach net $tree_nets { $net setDoNotTouch 1 }
  global_connect
}
