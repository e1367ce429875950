# Symbol reset held until sym_rst_n rises, from spare cells on a copy of a routed database

source [file join [file dirname [info script]] metal_edit.tcl]

set hold_target 0.1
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
set first [register u_reset.u_sym_reset_sync.first_stage]
set second [register u_reset.u_sym_reset_sync.second_stage]
set confirmed [pin_net $first RESET_B]
if {[pin_net $second RESET_B] ne $confirmed} { error "the two symbol reset synchronizer stages are reset by different nets" }
set pin_nets [signal_nets [[$block findBTerm sym_rst_n] getNet]]
set scan_enable_nets [signal_nets [[$block findBTerm scan_en] getNet]]
set reads_pin 0
foreach net [input_nets [[driver_of $confirmed] getInst]] {
  if {$net in $pin_nets} { set reads_pin 1 }
}
if {!$reads_pin} { error "the synchronizer's reset is not driven by a gate that reads sym_rst_n" }
metal_note "metal: confirmed request [plain [$confirmed getName]] from [plain [[[driver_of $confirmed] getInst] getName]], [load_count $confirmed] loads"

# 1. The open flag: a spare flop of the island nearest the synchronizer, with its next state
# sym_rst_n | open and the request confirmed & (sym_rst_n | open)
set point [mean_point [list [center $first] [center $second]]]
set group [region_of $point]
set region [expr {$group eq "" ? "*" : [$group getName]}]
set island [lindex [islands_near $point $region {flop nor2 inv and2 buf}] 0]
if {$island eq ""} { error "no island of region $region has the spares of the open flag" }
set flag [take $island flop "open flag u_reset.sym_reset_open"]
set open_nor [take $island nor2 "sym_rst_n or the open flag, inverted"]
set open_inverter [take $island inv "sym_rst_n or the open flag"]
set request_gate [take $island and2 "request, the confirmed request and (sym_rst_n or the open flag)"]
metal_note [format "metal: open flag in %s, %s um from the synchronizer" $island [microns [distance [center $flag] $point]]]

lassign [nearest_with_room $pin_nets [center $open_nor]] pin_net gap
metal_note "metal: sym_rst_n from [plain [$pin_net getName]] ([load_count $pin_net] loads), [microns $gap] um"
metal_reconnect [metal_iterm $open_nor A] $pin_net
metal_reconnect [metal_iterm $open_nor B] [metal_output_net $flag]
metal_reconnect [metal_iterm $open_inverter A] [metal_output_net $open_nor]
set open_next [metal_output_net $open_inverter]
metal_reconnect [metal_iterm $flag D] $open_next
metal_reconnect [metal_iterm $flag RESET_B] $confirmed
metal_reconnect [metal_iterm $request_gate A] $confirmed
metal_reconnect [metal_iterm $request_gate B] $open_next
set request [metal_output_net $request_gate]

# The scan bypass of the synchronizer keeps the confirmed request, which in scan mode is
# sym_rst_n, as is the request.
foreach stage [list $first $second] {
  metal_cut [metal_iterm $stage RESET_B] "the request takes the open flag"
  metal_reconnect [metal_iterm $stage RESET_B] $request
}

# Clock from the synchronizer's own leaf, so that the recovery and removal checks between the flag
# and the synchronizer see little skew. A leaf at the kit's fanout limit gets a sibling instead:
# the island's buffer on the branch that drives it, with the flag as its only sink.
set leaf [pin_net $first CLK]
if {![dict exists $leaves $leaf] || ![dict get $leaves $leaf]} { error "the synchronizer's clock is no free-running sym_clk leaf" }
if {[load_count $leaf] < $metal_fanout_limit} {
  metal_note [format "metal: open flag clock from %s (%d sinks), %s um from its driver" [plain [$leaf getName]] [load_count $leaf] \
    [microns [distance [net_point $leaf] [center $flag]]]]
  metal_reconnect [metal_iterm $flag CLK] $leaf
} else {
  set leaf_buffer [[driver_of $leaf] getInst]
  if {![is_buffer $leaf_buffer]} { error "the synchronizer's leaf is not driven by a buffer" }
  set branch [pin_net $leaf_buffer A]
  if {[load_count $branch] >= $metal_fanout_limit} { error "neither the synchronizer's leaf nor its branch has room" }
  set clock_buffer [take $island buf "clock buffer of the open flag, beside the synchronizer's leaf"]
  metal_note [format "metal: open flag clock from a buffer on %s (%d loads), beside the full leaf %s, %s um from the branch's driver" \
    [plain [$branch getName]] [load_count $branch] [plain [$leaf getName]] [microns [distance [net_point $branch] [center $clock_buffer]]]]
  metal_reconnect [metal_iterm $clock_buffer A] $branch
  metal_reconnect [metal_iterm $flag CLK] [metal_output_net $clock_buffer]
}
lassign [nearest_with_room $scan_enable_nets [center $flag]] scan_enable gap
metal_note "metal: open flag scan enable from [plain [$scan_enable getName]] ([load_count $scan_enable] loads), [microns $gap] um"
metal_reconnect [metal_iterm $flag SCE] $scan_enable

# 2. Scan: the counter's flops are clocked late and keep their links.
set target [metal_chain_insert $flag $counter_flops]
set lengths [lmap chain [metal_chains] {llength $chain}]
metal_note "metal: chain lengths after the change [join $lengths ,]"

# 3. Hold and removal, as estimated from the placement
foreach iterm [list [metal_iterm $flag D] [metal_iterm $flag SCD] [metal_iterm $target SCD] [metal_iterm $flag RESET_B] \
  [metal_iterm $first RESET_B] [metal_iterm $second RESET_B]] {
  close_hold $iterm $island
}

foreach {kind iterm label} [list \
  to [metal_iterm $flag D] "open flag data" \
  to [metal_iterm $flag SCD] "open flag scan data" \
  to [metal_iterm $flag RESET_B] "open flag reset" \
  to [metal_iterm $first RESET_B] "first synchronizer stage reset" \
  to [metal_iterm $second RESET_B] "second synchronizer stage reset" \
  to [metal_iterm $target SCD] "scan link after the open flag" \
  through [metal_iterm $request_gate X] "request"] {
  metal_watch $kind $iterm $label
}
estimate_parasitics -placement
metal_path_report "estimated from the placement"

metal_route
metal_save
