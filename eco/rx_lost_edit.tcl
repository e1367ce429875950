# Release 1.3 on a copy of the routed release 1.2 database: the receive loss flag from spare cells

source [file join [file dirname [info script]] metal_edit.tcl]

set hold_target 0.1
set version 0x04
set counter_flops u_reg_file.rx_count*

metal_open start $build/reports/metal_edit.txt
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
metal_islands
estimate_parasitics -placement
metal_leaves

# Named registers and the nets that the change reads
set in_valid [register u_rx_front.rx_in_valid]
set rx_enable [pin_net [register u_reg_file.rx_enable] Q]
set valid_port [[$block findBTerm rx_sym_valid] getNet]
set port_loads [lmap iterm [$valid_port getITerms] {$iterm getInst}]
if {[llength $port_loads] != 1 || ![is_buffer [lindex $port_loads 0]]} { error "rx_sym_valid has no single port buffer" }
set valid [[[lindex $port_loads 0] getFirstOutput] getNet]
set valid_gate [[driver_of [pin_net $in_valid D]] getInst]
if {[lsort [input_nets $valid_gate]] ne [lsort [list $valid $rx_enable]]} {
  error "the input valid register does not read rx_sym_valid and RX_EN through one gate"
}
metal_note "metal: symbols are taken on [plain [$valid getName]] and [plain [$rx_enable getName]] ([plain [$valid_gate getName]])"

# The STATUS write is the one net that the next states of both refused flags read. Its gate
# takes the inverted write access and the STATUS address decode.
set mode_refused [register u_reg_file.mode_refused]
set tap_refused [register u_reg_file.tap_refused]
set shared {}
foreach net [input_nets [[driver_of [pin_net $mode_refused D]] getInst]] {
  if {$net in [input_nets [[driver_of [pin_net $tap_refused D]] getInst]]} { lappend shared $net }
}
if {[llength $shared] != 1} { error "the refused flags share [llength $shared] nets, not only the STATUS write" }
set status_write [lindex $shared 0]
set write_gate [[driver_of $status_write] getInst]
if {[[$write_gate getMaster] getName] ne "sg13g2_nor2b_1"} {
  error "the STATUS write comes from [[$write_gate getMaster] getName], not a nor2b"
}
set status_address [pin_net $write_gate B_N]
metal_note "metal: STATUS write [plain [$status_write getName]], address decode [plain [$status_address getName]]"

set read4 [register u_reg_file.read_data\[4\]]
set old_read4 [pin_net $read4 D]
set register_point [mean_point [list [center $read4] [center $mode_refused] [center $tap_refused]]]
set write_data4 [lindex [nearest_with_room [signal_nets [pin_net [register u_reg_port.held_write_data\[4\]] Q]] $register_point] 0]
set held_write [lindex [nearest_with_room [signal_nets [pin_net [register u_reg_port.held_write] Q]] $register_point] 0]
set reset_nets [signal_nets [pin_net $in_valid RESET_B]]
set scan_enable_nets [signal_nets [[$block findBTerm scan_en] getNet]]

# 1. Loss register: a spare flop of the receive island nearest the input valid register
set loss_island [lindex [islands_near [center $in_valid] receive {flop inv and2 buf}] 0]
if {$loss_island eq ""} { error "no receive island has the spares of the loss register" }
set loss [take $loss_island flop "loss register u_rx_front.rx_lost_in"]
set loss_inverter [take $loss_island inv "RX_EN inverted for the loss register"]
set loss_gate [take $loss_island and2 "next state of the loss register, rx_sym_valid and not RX_EN"]
set loss_buffer [take $loss_island buf "loss register output towards the register file"]
metal_note [format "metal: loss register in %s, %s um from %s" $loss_island \
  [microns [distance [center $loss] [center $in_valid]]] [plain [$in_valid getName]]]

metal_reconnect [metal_iterm $loss_inverter A] $rx_enable
metal_reconnect [metal_iterm $loss_gate A] $valid
metal_reconnect [metal_iterm $loss_gate B] [metal_output_net $loss_inverter]
metal_reconnect [metal_iterm $loss D] [metal_output_net $loss_gate]
set loss_q [metal_output_net $loss]
metal_reconnect [metal_iterm $loss_buffer A] $loss_q
set loss_out [metal_output_net $loss_buffer]

# Clock straight from the nearest free-running sym_clk leaf with room, reset and scan enable from
# the nearest buffered nets of theirs with room. The loss register is a port register of the
# east inputs, so it must not take its clock through an island buffer, which would put it 0.1 ns
# late.
proc clock_reset_scan {flop label} {
  lassign [nearest_leaf [center $flop]] leaf gap
  if {$leaf eq ""} { error "no sym_clk leaf has room" }
  metal_note [format "metal: %s clock from %s (%d sinks), %s um away" $label [plain [$leaf getName]] [load_count $leaf] [microns $gap]]
  metal_reconnect [metal_iterm $flop CLK] $leaf
  foreach pin {RESET_B SCE} nets [list $::reset_nets $::scan_enable_nets] what {reset {scan enable}} {
    lassign [nearest_with_room $nets [center $flop]] net gap
    metal_note "metal: $label $what from [plain [$net getName]] ([load_count $net] loads), [microns $gap] um"
    metal_reconnect [metal_iterm $flop $pin] $net
  }
}

clock_reset_scan $loss "loss register"

# 2. RX_LOST flag: a spare flop of the south island nearest the register file, next state
# loss | (flag & ~(STATUS write & data bit 4)), and one more read-data term for bit 4
set flag_island [lindex [islands_near $register_point south {flop nand2 a21oi inv and2 mux2}] 0]
if {$flag_island eq ""} { error "no south island has the spares of the flag" }
set flag [take $flag_island flop "RX_LOST flag u_reg_file.rx_lost"]
set clear_gate [take $flag_island nand2 "clear of the flag, STATUS write and data bit 4, inverted"]
set next_gate [take $flag_island a21oi "next state of the flag, inverted"]
set next_inverter [take $flag_island inv "next state of the flag"]
set write_inverter [take $flag_island inv "held write inverted for the read data"]
set read_gate [take $flag_island and2 "flag on a read"]
set read_mux [take $flag_island mux2 "read-data bit 4, the flag on a STATUS read"]
metal_note [format "metal: flag in %s, %s um from the register file" $flag_island [microns [distance [center $flag] $register_point]]]

metal_reconnect [metal_iterm $clear_gate A] $status_write
metal_reconnect [metal_iterm $clear_gate B] $write_data4
set flag_q [metal_output_net $flag]
metal_reconnect [metal_iterm $next_gate A1] $flag_q
metal_reconnect [metal_iterm $next_gate A2] [metal_output_net $clear_gate]
metal_reconnect [metal_iterm $next_gate B1] $loss_out
metal_reconnect [metal_iterm $next_inverter A] [metal_output_net $next_gate]
metal_reconnect [metal_iterm $flag D] [metal_output_net $next_inverter]

# During a STATUS read the old term of bit 4 reads 0, so a mux on the address decode adds the
# flag; a write must still load 0.
metal_reconnect [metal_iterm $write_inverter A] $held_write
metal_reconnect [metal_iterm $read_gate A] $flag_q
metal_reconnect [metal_iterm $read_gate B] [metal_output_net $write_inverter]
metal_reconnect [metal_iterm $read_mux A0] $old_read4
metal_reconnect [metal_iterm $read_mux A1] [metal_output_net $read_gate]
metal_reconnect [metal_iterm $read_mux S] $status_address
metal_cut [metal_iterm $read4 D] "read-data bit 4 takes the flag's term"
metal_reconnect [metal_iterm $read4 D] [metal_output_net $read_mux]

clock_reset_scan $flag flag

# 3. Scan: each flop goes into a link of the shortest sym_clk chains, in front of the chained
# flop nearest its way. The counter's flops are clocked late and keep their links.
set inserted {}
foreach spare_flop [list $loss $flag] island [list $loss_island $flag_island] {
  lappend inserted [list $spare_flop [metal_chain_insert $spare_flop $counter_flops] $island]
}
set lengths [lmap chain [metal_chains] {llength $chain}]
metal_note "metal: chain lengths after the change [join $lengths ,]"

# 4. Version 0x04: each bit on the tie of its value
for {set bit 0} {$bit < 8} {incr bit} {
  set pair [dict create]
  foreach kind {high low} pin {L_HI L_LO} {
    dict set pair $kind [metal_iterm [metal_inst "u_reg_file.u_revision.g_bit\\\[$bit\\\].u_$kind"] $pin]
  }
  set want [expr {($version >> $bit) & 1 ? "high" : "low"}]
  set other [expr {$want eq "high" ? "low" : "high"}]
  if {[[dict get $pair $want] getNet] ne "NULL"} continue
  set version_net [[dict get $pair $other] getNet]
  if {$version_net eq "NULL"} { error "version bit $bit is driven by neither tie of its pair" }
  metal_note "metal: version bit $bit, net [plain [$version_net getName]] from u_$other to u_$want"
  metal_reconnect [dict get $pair $other] NULL
  metal_reconnect [dict get $pair $want] $version_net
}

# 5. Hold, as estimated from the placement
close_hold [metal_iterm $loss D] $loss_island
close_hold [metal_iterm $flag D] $flag_island
foreach entry $inserted {
  lassign $entry spare_flop target island
  close_hold [metal_iterm $spare_flop SCD] $island
  close_hold [metal_iterm $target SCD] $island
}

foreach {kind iterm label} [list \
  to [metal_iterm $loss D] "loss register data" \
  to [metal_iterm $loss SCD] "loss register scan data" \
  to [metal_iterm $flag D] "flag data" \
  to [metal_iterm $flag SCD] "flag scan data" \
  to [metal_iterm $read4 D] "read-data bit 4" \
  to [metal_iterm [lindex $inserted 0 1] SCD] "scan link after the loss register" \
  to [metal_iterm [lindex $inserted 1 1] SCD] "scan link after the flag" \
  to [metal_iterm $in_valid D] "input valid register" \
  through [metal_iterm $loss_buffer X] "loss towards the flag"] {
  metal_watch $kind $iterm $label
}
estimate_parasitics -placement
metal_path_report "estimated from the placement"

metal_route
metal_save
