# Rehearsal of a metal-only change on a copy of a routed database with spare islands

source [file join [file dirname [info script]] metal_edit.tcl]

set hold_target 0.1
set long_route_um 300
set long_route_tolerance_um 25
set long_route_setup_least 1.5
set scan_detour_um 1000
set version_bit [expr {[info exists ::env(METAL_VERSION_BIT)] ? $::env(METAL_VERSION_BIT) : 0}]

metal_open start $build/reports/metal_edit.txt

metal_islands
estimate_parasitics -placement
metal_leaves

# 1. A spare flop on the clock: the island's buffer hangs on the nearest sym_clk leaf with room
# and clocks the flop.
set clock_island ""
set least inf
dict for {island cells} $islands {
  if {![dict exists $cells buf_1] || ![dict exists $cells flop_1] || ![free_pin [dict get $cells buf_1] A]} continue
  lassign [nearest_leaf [center [dict get $cells buf_1]]] net gap
  if {$net ne "" && $gap < $least} {
    set least $gap
    set clock_island $island
    set leaf $net
  }
}
if {$clock_island eq ""} { error "no island has a free buffer near a sym_clk leaf with room" }
set buffer [metal_use [spare $clock_island buf_1] "clock buffer, a new leaf"]
set flop [metal_use [spare $clock_island flop_1] "flop"]
set delay [metal_use [spare $clock_island delay_1] "hold delay of the flop's data"]
metal_note [format "metal: island %s, leaf %s with %d sinks, %s um from its buffer" $clock_island \
  [plain [$leaf getName]] [load_count $leaf] [microns $least]]

metal_reconnect [metal_iterm $buffer A] $leaf
metal_reconnect [metal_iterm $flop CLK] [metal_output_net $buffer]

# The flop's data: the Q of the nearest functional sym_clk flop whose net has room, through the
# island's delay cell. Synchronizers keep their single load.
set source ""
set least inf
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_spare $inst] || [string match *sync* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $leaves $net] || ![dict get $leaves $net]} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [load_count $q] >= $metal_fanout_limit} continue
  set gap [distance [center $inst] [center $flop]]
  if {$gap < $least} {
    set least $gap
    set source $inst
  }
}
if {$source eq ""} { error "no functional sym_clk flop with room on its Q" }
set source_net [[$source findITerm Q] getNet]
metal_note [format "metal: data from %s/Q, %s um from the spare flop" [plain [$source getName]] [microns $least]]
metal_reconnect [metal_iterm $delay A] $source_net
metal_reconnect [metal_iterm $flop D] [metal_output_net $delay]
metal_watch to [metal_iterm $flop D] "spare flop data"
metal_watch through [metal_iterm $source Q] "source flop"

# Hold as estimated from the placement. Short of the target, the island's second delay cell
# goes in series; no other cell is at hand.
estimate_parasitics -placement
set hold inf
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set hold [expr {min($hold, [lindex [metal_slacks $scene -to [sta_pin [metal_iterm $flop D]]] 1])}]
}
metal_note [format "metal: estimated hold at the spare flop %.3f ns with one delay cell" $hold]
if {$hold < $hold_target} {
  set second [metal_use [spare $clock_island delay_2] "second hold delay of the flop's data"]
  metal_reconnect [metal_iterm $second A] [metal_output_net $delay]
  metal_reconnect [metal_iterm $flop D] [metal_output_net $second]
}

# 2. A named cut: the flop goes into the nearest link of the shortest sym_clk chains, so that the
# SCD pin of the chained flop behind it moves. Where that link costs more scan wire than the
# limit, the nearest link of any sym_clk chain is taken, because a link's net often feeds logic
# too and a long detour slows it. Scan enable comes from the nearest net of its tree with room.
set chains [metal_chains]
lassign [nearest_link $flop $chains u_reg_file.rx_count*] chain target added
if {$added > $scan_detour_um * $dbu} {
  foreach index [lsearch -all $chains *] {
    if {[catch {nearest_link $flop [list [lindex $chains $index]] u_reg_file.rx_count*} link]} continue
    if {[lindex $link 2] < $added} { lassign [list $index {*}[lrange $link 1 2]] chain target added }
  }
}
metal_note [format "metal: flop into chain %d in front of %s, %s um more scan wire" $chain [plain [$target getName]] [microns $added]]
set link [[$target findITerm SCD] getNet]
metal_cut [metal_iterm $target SCD] "scan link through the spare flop"
metal_reconnect [metal_iterm $flop SCD] $link
metal_reconnect [metal_iterm $target SCD] [metal_output_net $flop]
lassign [nearest_with_room [signal_nets [[$block findBTerm scan_en] getNet]] [center $flop]] net gap
metal_reconnect [metal_iterm $flop SCE] $net
metal_watch to [metal_iterm $target SCD] "scan link after the spare flop"
metal_watch to [metal_iterm $flop SCD] "spare flop scan data"

# 3. A long route: an input of a spare nand2 joins a net whose driver stands about 300 um away.
# The driver is a gate or flop of drive 2 or more with setup slack to spare, never a buffer, so
# that no clock or scan-enable tree is touched. The nand2 is the clock island's where such a
# driver stands about 300 um from it, or else that of the nearest island where one does.
set target [expr {$long_route_um * $dbu}]
set tolerance [expr {$long_route_tolerance_um * $dbu}]
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [load_count $net] >= $metal_fanout_limit} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_spare $inst] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  if {![regexp {_(\d+)$} $master -> drive] || $drive < 2} continue
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} continue
  lappend drivers [list $net $driver [center $inst]]
}

proc long_route_net {gate_point} {
  set chosen ""
  set least inf
  foreach entry $::drivers {
    lassign $entry net driver point
    set gap [expr {abs([distance $point $gate_point] - $::target)}]
    if {$gap > $::tolerance || $gap >= $least} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set slack [get_property [sta_pin $driver] slack_max]
    if {![string is double -strict $slack] || $slack < $::long_route_setup_least} continue
    set least $gap
    set chosen $net
  }
  return $chosen
}

set clock_point [center $buffer]
set others {}
dict for {island cells} $islands {
  if {$island ne $clock_island} { lappend others [list $island [distance $clock_point [center [lindex [dict values $cells] 0]]]] }
}
set chosen ""
foreach island [concat $clock_island [lmap entry [lsort -real -index 1 $others] {lindex $entry 0}]] {
  set gate [free_spare $island nand2]
  if {$gate eq ""} continue
  set chosen [long_route_net [center $gate]]
  if {$chosen ne ""} break
}
if {$chosen eq ""} { error "no island has a free nand2 with a net of room whose driver stands $long_route_um um from it" }
set gate [metal_use $gate "load at the end of a long route"]
set gate_point [center $gate]
set driver [driver_of $chosen]
metal_note [format "metal: long route to %s/A from %s (%s), driver %s um away" [plain [$gate getName]] \
  [plain [$chosen getName]] [[[$driver getInst] getMaster] getName] [microns [distance [center [$driver getInst]] $gate_point]]]
metal_reconnect [metal_iterm $gate A] $chosen
metal_watch through $driver "long route driver"

# 4. One version bit to the other tie of its pair, which changes the ID register's version field.
# The idle tie has no net where an ECO added the pair, and a net without loads where synthesis
# did; the tie that leaves the bit takes that net over.
set pair [dict create]
foreach kind {high low} pin {L_HI L_LO} {
  dict set pair $kind [metal_iterm [metal_inst "u_reg_file.u_revision.g_bit\\\[$version_bit\\\].u_$kind"] $pin]
}
proc tie_drives {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [load_count $net] > 0}
}
set from [expr {[tie_drives [dict get $pair high]] ? "high" : "low"}]
set to [expr {$from eq "high" ? "low" : "high"}]
set version_net [[dict get $pair $from] getNet]
set idle_net [[dict get $pair $to] getNet]
if {![tie_drives [dict get $pair $from]] || [tie_drives [dict get $pair $to]]} {
  error "version bit $version_bit is not driven by exactly one tie of its pair"
}
metal_note "metal: version bit $version_bit, net [plain [$version_net getName]] from u_$from to u_$to"
metal_reconnect [dict get $pair $from] $idle_net
metal_reconnect [dict get $pair $to] $version_net

estimate_parasitics -placement
metal_path_report "estimated from the placement"

metal_route

# The long route's antenna values at the spare gate, the worst against its limit.
set antenna_report $build/reports/metal_long_route_antennas.txt
set violations [check_antennas -net [$chosen getName] -verbose -report_file $antenna_report]
set gate_pin "[$gate getName]/A"
set listing [open $antenna_report]
set inside 0
set worst ""
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set inside [expr {$name eq $gate_pin}]
    continue
  }
  if {!$inside} continue
  regexp {Layer:\s+(\S+)} $line -> layer
  regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio
  if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
    if {$worst eq "" || $ratio / $limit > [lindex $worst 0] / [lindex $worst 1]} { set worst [list $ratio $limit $layer] }
  }
}
close $listing
if {$worst eq ""} { error "the antenna report of [plain [$chosen getName]] has no values for $gate_pin" }
metal_note [format "metal: antenna check of %s, %d violations; at %s the highest cumulative area ratio is %s of %s, on %s" \
  [plain [$chosen getName]] $violations [plain $gate_pin] {*}$worst]
metal_save
