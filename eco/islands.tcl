# Revision pairs and spare islands on the routed database of a fresh layout

set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow common.tcl]
source [file join $eco_dir eco_lib.tcl]

set prefix island
set report [open $build/reports/islands.txt w]

open_eco
source [file join $eco_dir island_lib.tcl]

# Revision pairs. The placer puts the idle tie of each pair anywhere, since it drives nothing, so
# both ties of a pair go side by side next to the gate that the active one feeds. A later metal
# change can then swap them with short wires.
set revision_cells {}
for {set index 0} {$index < 8} {incr index} {
  set stem "u_reg_file.u_revision.g_bit\[$index\]"
  set pair {}
  set active {}
  foreach {name master pin} {u_high sg13g2_tiehi L_HI u_low sg13g2_tielo L_LO} {
    if {![dict exists $by_name $stem.$name]} { error "revision tie $stem.$name is missing" }
    set tie [dict get $by_name $stem.$name]
    if {[[$tie getMaster] getName] ne $master} {
      error "$stem.$name is a [[$tie getMaster] getName], expected $master"
    }
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL" && [load_count $net] > 0} { lappend active $tie $net $name }
    lappend pair $tie
  }
  if {[llength $active] != 3} { error "revision pair $index has [expr {[llength $active] / 3}] ties with loads, expected one" }
  lassign $active driver net driver_name
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  set idle [lindex [lsearch -all -inline -not -exact $pair $driver] 0]
  set idle_before [distance [center $idle] [center $driver]]

  foreach tie $pair {
    if {[$tie getGroup] ne "NULL"} { [$tie getGroup] removeInst $tie }
  }
  slot_cells [list $pair] [mean_point [lmap inst $loads {center $inst}]] 10 10 "revision pair $index"
  lassign [lmap tie $pair {$tie getBBox}] left right
  if {[$left yMin] != [$right yMin] || [$left xMax] != [$right xMin]} {
    error "the ties of revision pair $index do not abut"
  }

  set farthest ""
  set reach 0
  foreach inst $loads {
    set gap [distance [center $driver] [center $inst]]
    if {$farthest eq "" || $gap > $reach} {
      set reach $gap
      set farthest $inst
    }
  }
  note [format "eco: revision pair %d, %s active: centres %.2f um apart (idle tie was %.1f um away), %.1f um to its load %s%s" \
    $index $driver_name [ord::dbu_to_microns [distance [center [lindex $pair 0]] [center [lindex $pair 1]]]] \
    [ord::dbu_to_microns $idle_before] [ord::dbu_to_microns $reach] [plain [$farthest getName]] \
    [expr {[llength $loads] > 1 ? " (farthest of [llength $loads])" : ""}]]
  lappend revision_cells {*}$pair
}
foreach inst $revision_cells { $inst setDoNotTouch 1 }

set spare_cells [place_islands]

# Fill back, new fill, and a new global route of the touched nets, with the island nets that the
# glitch check found too exposed at double spacing
space_nets 1
reroute_touched [finish_placement [concat $revision_cells $spare_cells]]

save_stage islands
