# Release 1.2 ECO on the routed 1.1 database: revision ties, version bits and spare islands

set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow common.tcl]
source [file join $eco_dir eco_lib.tcl]

set fanout_limit 8
set hold_cell sg13g2_dlygate4sd3_1
set hold_margin 0.1
set setup_margin 0.3
set prefix eco_revision
set report [open $build/reports/eco_place.txt w]

open_eco

proc pin_net {inst pin} { [$inst findITerm $pin] getNet }

proc driver_cell {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { error "net [$net getName] has no driver" }
  $driver getInst
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $master"
  }
}

source [file join $eco_dir island_lib.tcl]

# 1. Version bits. In 1.1 a nor2b in front of read_data[8] clears the 1.0 version bit on an ID
# read, and an or2 ahead of the counter's gate at bit 9 sets the new one. Both go, and every bit
# of 15..8 takes one gate that puts its revision tie on the read data during an ID read.
set version 0x03
set read_flops [dict create]
for {set bit 8} {$bit < 16} {incr bit} {
  dict set read_flops $bit [register u_reg_file.read_data\[$bit\]]
}

set clear_cell [driver_cell [pin_net [dict get $read_flops 8] D]]
expect_master $clear_cell sg13g2_nor2b_1
set read_id [pin_net $clear_cell A]
set net8 [pin_net $clear_cell B_N]

set merge9 [driver_cell [pin_net [dict get $read_flops 9] D]]
expect_master $merge9 sg13g2_a21o_1
set set_cell [driver_cell [pin_net $merge9 B1]]
expect_master $set_cell sg13g2_or2_1
if {[pin_net $set_cell B] ne $read_id} { error "the version cells of bits 8 and 9 do not share the ID decode" }
set old9 [pin_net $set_cell A]

set removed {}
foreach inst [list $clear_cell $set_cell] {
  set output [[$inst getFirstOutput] getNet]
  lappend removed "[plain [$inst getName]] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
}
[$merge9 findITerm B1] connect $old9
foreach entry $removed { note "eco: removed $entry" }

# The 1.1 net of each bit, which reads 0 during an ID read but for bit 8, where 1.0 set the
# version's low bit. Bit 8 therefore takes a mux and the others an a21o.
set old_nets [dict create 8 $net8]
for {set bit 9} {$bit < 16} {incr bit} {
  set data [[dict get $read_flops $bit] findITerm D]
  dict set old_nets $bit [$data getNet]
  $data disconnect
}

set read_point [mean_point [lmap bit [dict keys $read_flops] {center [dict get $read_flops $bit]}]]
set created {}

# revision pairs, side by side next to the read-data register
set version_nets [dict create]
set pairs {}
for {set index 0} {$index < 8} {incr index} {
  set high [new_inst sg13g2_tiehi [escaped "u_reg_file.u_revision.g_bit\[$index\].u_high"] $read_point]
  set low [new_inst sg13g2_tielo [escaped "u_reg_file.u_revision.g_bit\[$index\].u_low"] $read_point]
  set net [new_net [escaped "u_reg_file.version\[$index\]"]]
  if {($version >> $index) & 1} {
    [$high findITerm L_HI] connect $net
  } else {
    [$low findITerm L_LO] connect $net
  }
  dict set version_nets $index $net
  lappend created $high $low
  lappend pairs [list $high $low]
}
set revision_cells $created

set decode_buffer [new_inst sg13g2_buf_2 [new_name] $read_point]
set decode [new_net "[$decode_buffer getName]_net"]
[$decode_buffer findITerm A] connect $read_id
[$decode_buffer getFirstOutput] connect $decode
lappend created $decode_buffer

set gates {}
for {set bit 8} {$bit < 16} {incr bit} {
  set flop [dict get $read_flops $bit]
  set merged [new_net "${prefix}_net_b$bit"]
  set version_net [dict get $version_nets [expr {$bit - 8}]]
  if {$bit == 8} {
    set gate [new_inst sg13g2_mux2_1 [new_name] [center $flop]]
    foreach {pin net} [list A0 [dict get $old_nets $bit] A1 $version_net S $decode X $merged] { [$gate findITerm $pin] connect $net }
  } else {
    set gate [new_inst sg13g2_a21o_1 [new_name] [center $flop]]
    foreach {pin net} [list A1 $decode A2 $version_net B1 [dict get $old_nets $bit] X $merged] { [$gate findITerm $pin] connect $net }
  }
  [$flop findITerm D] connect $merged
  lappend created $gate
  lappend gates $flop $gate
}
if {[load_count $decode] > $fanout_limit} { error "the ID decode drives [load_count $decode] loads" }
note "eco: version $version from [llength $revision_cells] revision ties, 8 read-data gates behind one decode buffer"

slot_cells $pairs $read_point 10 10 "the revision pairs"
slot_cells [list [list $decode_buffer]] $read_point 10 10 "the decode buffer"
foreach {flop gate} $gates {
  slot_cells [list [list $gate]] [center $flop] 10 10 [$gate getName]
}

# 2. Repair of the read-data paths, which carry 1.1's worst shift-mode setup path
proc endpoint_pins {} {
  lmap bit [dict keys $::read_flops] {[dict get $::read_flops $bit] findITerm D}
}
set repair_cells [repair_round $created endpoint_pins]
set revision_all [concat $created $repair_cells]
foreach inst $revision_cells { $inst setDoNotTouch 1 }
index_fill

# 3. Spare islands
set spare_cells [place_islands]

# 4. Fill back, new fill, and a new global route of the touched nets
set new_cells [concat $revision_all $spare_cells]
reroute_touched [finish_placement $new_cells]

save_stage eco_place
