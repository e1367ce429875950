# Metal-only change on a routed database: spare and tie pins reconnected, touched nets rerouted

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# The router must cure antennas with metal alone, so that no cell is added.
set metal_route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit 3600 {*}[tool_options METAL_ROUTE_OPTIONS]]
set metal_antenna_rounds 3
set metal_diode_master sg13g2_antennanp
set metal_fanout_limit 8
set metal_touched [dict create]
set metal_watched {}
set metal_report ""
set metal_cuts [dict create]
set metal_used [dict create]

proc metal_note {text} {
  puts $text
  if {$::metal_report ne ""} { puts $::metal_report $text }
}

proc microns {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

# Every instance with its master and place. Nothing of it may change.
proc metal_census {} {
  set census [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set census [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return $census
}

proc metal_same_cells {when} {
  set now [metal_census]
  set changed {}
  dict for {name entry} $::metal_start_cells {
    if {![dict exists $now $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $now $name] ne $entry} {
      lappend changed "$name changed from {$entry} to {[dict get $now $name]}"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $::metal_start_cells $name]} { lappend changed "$name added ([lindex $entry 0])" }
  }
  if {[llength $changed]} {
    metal_note "metal: $when, [llength $changed] cells differ from the start:"
    foreach line [lrange $changed 0 19] { metal_note "  $line" }
    error "a metal-only change may add, remove, move or resize no cell"
  }
  metal_note "metal: $when, [dict size $now] cells, as at the start"
}

# Opens the start checkpoint with both modes at both corners, and lets the global router follow
# every edit from here on.
proc metal_open {stage report_file} {
  set ::metal_report [open $report_file w]
  open_scenes $stage
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::metal_start_cells [metal_census]
  metal_note "metal: start $::build/$stage.odb, cells before [dict size $::metal_start_cells]"
  routing_adjustments
  global_route -start_incremental
}

proc metal_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc metal_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc metal_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  dict set ::metal_touched $net 1
  return $net
}

proc metal_pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# A named cut: a pin of an ordinary cell that the change moves to another net. The change lists
# each one before its edits, and every listed pin must have moved by the end. A cut pin may move
# again, as when a delay cell goes in front of it.
proc metal_cut {iterm reason} {
  set name [metal_pin_name $iterm]
  if {[[$iterm getInst] isDoNotTouch]} { error "$name is a pin of a spare or tie cell, which needs no cut" }
  dict set ::metal_cuts $name [list $reason 0]
  metal_note "cut listed: $name ($reason)"
}

# Pins of spare and tie cells move freely, and these are dont_touch, which the database enforces
# on every connection: the flag is lifted for the edit and set again. A pin of any other cell
# moves only if it is a listed cut.
proc metal_reconnect {iterm net} {
  set inst [$iterm getInst]
  set name [metal_pin_name $iterm]
  set spare [$inst isDoNotTouch]
  if {!$spare} {
    if {![dict exists $::metal_cuts $name]} {
      error "$name is a pin of an ordinary cell (not dont_touch) and no listed cut, so it stays"
    }
    lassign [dict get $::metal_cuts $name] reason moves
  }
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$spare} { $inst setDoNotTouch 0 }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::metal_touched $old 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::metal_touched $net 1
  }
  if {$spare} { $inst setDoNotTouch 1 }
  set text [format "%s from %s to %s" $name [expr {$old eq "NULL" ? "no net" : [plain [$old getName]]}] \
    [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]]
  if {$spare} {
    metal_note "edit: $text"
  } else {
    dict set ::metal_cuts $name [list $reason [incr moves]]
    metal_note "cut: $text ($reason)"
  }
}

# A spare cell that the change takes, with its function, for the report and the spare check.
proc metal_use {inst function} {
  set name [plain [$inst getName]]
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} { error "$name is no spare cell" }
  if {[dict exists $::metal_used $name]} { error "the spare $name is taken twice" }
  dict set ::metal_used $name $function
  metal_note "spare: $name [[$inst getMaster] getName], $function"
  return $inst
}

# The net of a spare gate's output, new, named after the pin.
proc metal_output_net {inst} {
  set iterm [$inst getFirstOutput]
  set net [$iterm getNet]
  if {$net ne "NULL"} { return $net }
  set net [metal_new_net "[$inst getName]_[[$iterm getMTerm] getName]"]
  metal_reconnect $iterm $net
  return $net
}

# Paths whose slack the reports list: to an endpoint, or through a driver's pin.
proc metal_watch {kind iterm label} {
  lappend ::metal_watched [list $kind [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $label]
}

# Worst slack in one scene, setup then hold, of the paths that ARGS select (-to PIN, -through
# PIN, or none for the whole design).
proc metal_slacks {scene args} {
  set file $::build/reports/metal_path.txt
  set result {}
  foreach delay {max min} {
    report_checks {*}$args -path_delay $delay -scenes $scene -format end -digits 3 > $file
    set listing [open $file]
    set text [read $listing]
    close $listing
    set worst ""
    foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend result $worst
  }
  return $result
}

# Worst setup and hold slack of the watched paths over the four scenes, each printed. Unless
# UNTIMED is set, each path must be timed in some scene.
proc metal_path_report {title {untimed 0}} {
  set worst [dict create setup inf hold inf]
  foreach watched $::metal_watched {
    lassign $watched kind name label
    set found 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      set slacks [metal_slacks $scene -$kind [get_pins $name]]
      if {[lindex $slacks 0] ne "" && [lindex $slacks 1] ne ""} { incr found }
      metal_note [format "slack: %s, %s (%s %s), %s: setup %s ns, hold %s ns" $title $label $kind $name $scene \
        {*}[lmap slack $slacks {expr {$slack eq "" ? "none" : $slack}}]]
      foreach check {setup hold} slack $slacks {
        if {$slack ne "" && $slack < [dict get $worst $check]} { dict set worst $check $slack }
      }
    }
    if {!$found && !$untimed} { error "no scene times both setup and hold of the paths $kind $name" }
  }
  return $worst
}

# The nearest unused spare diode to any pin of a net.
proc metal_free_diode {net} {
  set best ""
  set least inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::metal_diode_master || ![string match spare_* [$inst getName]]} continue
    if {[[metal_iterm $inst A] getNet] ne "NULL"} continue
    foreach iterm [$net getITerms] {
      set gap [distance [center $inst] [center [$iterm getInst]]]
      if {$gap < $least} {
        set least $gap
        set best $inst
      }
    }
  }
  return $best
}

# Router violations of the wiring as it stands.
proc metal_drc_count {report} {
  utl::teeStringBegin
  detailed_route {*}[tool_options ROUTER_CHECK_OPTIONS] -output_drc $report
  set log [utl::teeStringEnd]
  set count [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  if {$count eq ""} { error "the router's check gave no count of violations" }
  return $count
}

proc metal_detailed_route {} {
  detailed_route {*}$::metal_route_options -output_drc $::build/reports/metal_route_drc.rpt -verbose 1
  metal_same_cells "after detailed route"
}

# The touched nets lose their wires inside the incremental session, get new global routes, and
# then detailed routes, where the router may move a long wire to another layer against antennas.
# A net that still breaks an antenna rule takes a spare diode of the nearest island and is routed
# again.
proc metal_route {} {
  global build
  set wired 0
  foreach net [dict keys $::metal_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired
    }
  }
  lassign [route_globally $build/reports/metal_congestion.txt -end_incremental] edges tracks
  metal_note "metal: [dict size $::metal_touched] nets touched, $wired had wires; global route overflow $tracks tracks on $edges gcell edges"
  if {$tracks > 0} { error "the incremental global route overflows" }
  metal_detailed_route

  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $build/reports/metal_antennas.txt]
    metal_note "metal: antenna check $round, $violations violations"
    if {$violations == 0} break
    if {$round > $::metal_antenna_rounds} { error "antenna violations remain after $::metal_antenna_rounds rounds of diodes" }
    set failing {}
    foreach net [dict keys $::metal_touched] {
      if {[$net getSigType] eq "SIGNAL" && [check_antennas -net [$net getName]] > 0} { lappend failing $net }
    }
    if {![llength $failing]} { error "the antenna violations lie on nets that this change did not touch" }
    global_route -start_incremental
    foreach net $failing {
      set diode [metal_free_diode $net]
      if {$diode eq ""} { error "no free spare diode for [$net getName]" }
      metal_reconnect [metal_iterm $diode A] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lassign [route_globally $build/reports/metal_congestion.txt -end_incremental] edges tracks
    if {$tracks > 0} { error "the incremental global route overflows after the diodes" }
    metal_detailed_route
  }

  set drc [metal_drc_count $build/reports/metal_drc.rpt]
  metal_note "metal: router check, $drc violations"
  if {$drc > 0} { error "the router leaves $drc violations" }

  set names [lsort [lmap net [dict keys $::metal_touched] {plain [$net getName]}]]
  metal_note "metal: [llength $names] nets rerouted: [join $names {, }]"
  set listing [open $build/reports/metal_rerouted_nets.txt w]
  puts $listing [join $names \n]
  close $listing
}

# The routed change, the paths for the check of the final database, the used spares, and the
# report.
proc metal_save {} {
  global build
  metal_same_cells "routed"
  dict for {name entry} $::metal_cuts {
    if {![lindex $entry 1]} { error "the listed cut $name was not made" }
  }
  metal_note "metal: [dict size $::metal_cuts] named cuts made, [dict size $::metal_used] spare cells used"
  set listing [open $build/used_spares.txt w]
  puts $listing "# spare cells used by the metal-only change, with their function"
  dict for {name function} $::metal_used { puts $listing "$name $function" }
  close $listing
  save_stage route
  set listing [open $build/metal_paths.txt w]
  foreach watched $::metal_watched { puts $listing $watched }
  close $listing
  close $::metal_report
  set ::metal_report ""
}

# Spare islands by region and number, each a dictionary of its cells by kind and number
proc metal_islands {} {
  set ::islands [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> region island kind number]} {
      dict set ::islands ${region}_$island ${kind}_$number $inst
    }
  }
  if {![dict size $::islands]} { error "the start database holds no spare island" }
  metal_note "metal: spare islands in the start database: [dict size $::islands]"
}

proc spare {island cell} {
  if {![dict exists $::islands $island $cell]} { error "island $island has no spare $cell" }
  dict get $::islands $island $cell
}

# A spare pin is free while it sits on its island's tie net.
proc free_pin {inst pin} {
  set net [[metal_iterm $inst $pin] getNet]
  expr {$net ne "NULL" && [regexp {^spare_.*_(low|high)_\d+$} [$net getName]]}
}

# The first spare of a kind in an island that nothing uses yet: every input tied, outputs open.
proc free_spare {island kind} {
  foreach cell [lsort -dictionary [dict keys [dict get $::islands $island]]] {
    if {![string match ${kind}_* $cell]} continue
    set inst [dict get $::islands $island $cell]
    if {[dict exists $::metal_used [plain [$inst getName]]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$iterm getNet] ne "NULL"} { set free 0 }
      } elseif {![free_pin $inst [$mterm getName]]} {
        set free 0
      }
    }
    if {$free} { return $inst }
  }
  return ""
}

proc is_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_spare {inst} { string match spare_* [$inst getName] }

# Islands of a region by distance from a point, nearest first, with a free spare of each kind.
proc islands_near {point region kinds} {
  set found {}
  dict for {island cells} $::islands {
    if {![string match ${region}_* $island]} continue
    set ready 1
    foreach kind $kinds {
      if {[free_spare $island $kind] eq ""} { set ready 0 }
    }
    if {!$ready} continue
    set any [lindex [dict values $cells] 0]
    lappend found [list $island [distance $point [center $any]]]
  }
  lmap entry [lsort -real -index 1 $found] {lindex $entry 0}
}

# The port at the root of a clock net, reached through buffers and inverters only, or nothing
# where a clock gate lies on the way.
proc clock_root {net} {
  while {1} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock leaves: nets of the tree that reach register clock pins, each marked where it belongs to
# the free-running sym_clk tree, not behind a clock gate.
proc metal_leaves {} {
  set ::leaves [dict create]
  foreach inst [$::block getInsts] {
    if {![is_flop $inst] || [is_spare $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $::leaves $net]} continue
    dict set ::leaves $net [expr {[clock_root $net] eq "sym_clk"}]
  }
}

# The free-running sym_clk leaf with room nearest to a point, of all leaves or of those given.
proc nearest_leaf {point {nets ""}} {
  if {$nets eq ""} { set nets [dict keys $::leaves] }
  set best ""
  set least inf
  foreach net $nets {
    if {![dict get $::leaves $net] || [load_count $net] >= $::metal_fanout_limit} continue
    foreach iterm [$net getITerms] {
      set gap [distance $point [center [$iterm getInst]]]
      if {$gap < $least} {
        set least $gap
        set best $net
      }
    }
  }
  list $best $least
}

# Of the buffered nets of one signal, the one with room whose driver stands nearest to a point.
proc nearest_with_room {nets point} {
  set best ""
  set least inf
  foreach net $nets {
    if {[llength [$net getBTerms]] || [load_count $net] >= $::metal_fanout_limit} continue
    set gap [distance [net_point $net] $point]
    if {$gap < $least} {
      set least $gap
      set best $net
    }
  }
  if {$best eq ""} { error "no net of [plain [[lindex $nets 0] getName]] has room" }
  list $best $least
}

# Scan chains traced from each scan_in port through SCD pins, past buffers, inverters (repair
# splits some links into inverter pairs) and delay cells. Each chain is a list of its flops in
# shift order.
proc metal_scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return $loads
}

proc metal_chains {} {
  set chains {}
  for {set index 0} {1} {incr index} {
    set port [$::block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} break
    set chain {}
    set net [$port getNet]
    while {1} {
      set next [metal_scan_loads $net]
      if {![llength $next]} break
      if {[llength $next] > 1} { error "chain $index forks after [llength $chain] flops" }
      set flop [lindex $next 0]
      if {$flop in $chain} { error "chain $index loops at [$flop getName]" }
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    lappend chains $chain
  }
  if {![llength $chains]} { error "no scan_in port" }
  return $chains
}

# The link between two chained flops of the shortest sym_clk chains at which a spare flop adds
# the least scan wire: the spare goes in front of the second flop, whose SCD it then drives.
# Links into the flops that EXCLUDE matches are left alone.
proc nearest_link {flop chains exclude} {
  set sym_chains {}
  foreach chain $chains {
    set clocks [lmap clock [get_property [sta_pin [[lindex $chain 0] findITerm CLK]] clocks] {get_name $clock}]
    if {"sym_clk" in $clocks} { lappend sym_chains $chain }
  }
  set shortest [tcl::mathfunc::min {*}[lmap chain $sym_chains {llength $chain}]]
  set point [center $flop]
  set best ""
  set least inf
  foreach chain $sym_chains {
    if {[llength $chain] != $shortest} continue
    foreach target [lrange $chain 1 end] {
      if {[string match $exclude [plain [$target getName]]] || [is_spare $target]} continue
      set from [net_point [[$target findITerm SCD] getNet]]
      set added [expr {[distance $from $point] + [distance $point [center $target]] - [distance $from [center $target]]}]
      if {$added < $least} {
        set least $added
        set best [list [lsearch -exact $chains $chain] $target]
      }
    }
  }
  if {$best eq ""} { error "no chain link for [$flop getName]" }
  lappend best $least
}

# The net on a cell's pin, which must have one
proc pin_net {inst pin} {
  set net [[metal_iterm $inst $pin] getNet]
  if {$net eq "NULL"} { error "[plain [$inst getName]]/$pin has no net" }
  return $net
}

# Nets on a cell's signal inputs
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

# A free spare of an island, taken for a function
proc take {island kind function} {
  set inst [free_spare $island $kind]
  if {$inst eq ""} { error "island $island has no free $kind for the $function" }
  metal_use $inst "$function ($island)"
}

# A spare flop goes into a link of the shortest sym_clk chains, in front of the chained flop
# nearest its way, whose SCD it then drives. Links into the flops that EXCLUDE matches stay.
proc metal_chain_insert {spare_flop exclude} {
  set chains [metal_chains]
  lassign [nearest_link $spare_flop $chains $exclude] chain target added
  set lengths [lmap one $chains {llength $one}]
  metal_note [format "metal: %s into chain %d (lengths %s) in front of %s, %s um more scan wire" \
    [plain [$spare_flop getName]] $chain [join $lengths ,] [plain [$target getName]] [microns $added]]
  set link [pin_net $target SCD]
  metal_cut [metal_iterm $target SCD] "scan link through [plain [$spare_flop getName]]"
  metal_reconnect [metal_iterm $spare_flop SCD] $link
  metal_reconnect [metal_iterm $target SCD] [metal_output_net $spare_flop]
  return $target
}

# Hold as estimated from the placement. A pin short of ::hold_target takes a delay cell of the
# island in front of it, up to the island's two.
proc estimated_hold {iterm} {
  estimate_parasitics -placement
  set hold inf
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slack [lindex [metal_slacks $scene -to [sta_pin $iterm]] 1]
    if {$slack ne ""} { set hold [expr {min($hold, $slack)}] }
  }
  return $hold
}

proc close_hold {iterm island} {
  while {[set hold [estimated_hold $iterm]] < $::hold_target} {
    set delay [free_spare $island delay]
    if {$delay eq ""} { error "[metal_pin_name $iterm] holds [format %.3f $hold] ns and island $island has no delay cell left" }
    metal_note [format "metal: %s holds %.3f ns, a delay cell goes in front" [metal_pin_name $iterm] $hold]
    metal_use $delay "hold delay in front of [metal_pin_name $iterm] ($island)"
    set net [$iterm getNet]
    metal_reconnect [metal_iterm $delay A] $net
    metal_reconnect $iterm [metal_output_net $delay]
  }
  metal_note [format "metal: %s estimated hold %.3f ns" [metal_pin_name $iterm] $hold]
}
