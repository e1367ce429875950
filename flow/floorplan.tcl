# Floorplan of thp_codec

source [file join [file dirname [info script]] common.tcl]

# outline
set utilization 0.54
set aspect 1.5
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set site_width 0.48

# SRAM stack
set back_to_back_gap 2.0
set channel_rows 20
set bank0_strip_rows 10
# Rows keep 2.5 um from the macros. The SRAM's n-well reaches 0.225 um past its pin edge, and a
# flipped row puts its cells' n-well 0.39 um below the row, so a 2 um halo left 1.685 um of p-well
# between them against the 1.8 um of rule NW.b1.
set macro_halo 2.5
set north_keepout 3.78
set south_rows_least 20

# The west strip carries the 285 read bits of the five banks to the traceback and the output, and
# the north-south trunks beside them. Metal2 and Metal4 give about 2.5 vertical tracks a micron
# after the router's adjustments, so the buses alone need some 120 um, and the turns at the
# channels' west ends take the rest.
set west_strip_width 220.0

# The stack's west edge lies on the global router's grid (7.2 um, 15 tracks), so that the column of
# gcells beside it keeps every vertical track.
set gcell_pitch 7.2
set west_lane_width 80.0
set east_lane_width 15.0
# FLOORPLAN_EAST_LANE widens the lane at the stack's east end and takes it down beside bank 0's
# strip. The compact's survivor write buses climb there from bank 0's write registers through the
# narrower receive column, which the wires from the column's lower part also cross.
set east_lane_down 0
if {[info exists ::env(FLOORPLAN_EAST_LANE)]} {
  set east_lane_width $::env(FLOORPLAN_EAST_LANE)
  set east_lane_down 1
}
set north_lane_rows 4
set bank_index_pattern {bank\D{0,3}(\d)}

# Soft blockages over the middle rows of each channel and the lower rows of bank 0's strip keep
# them free for the hold delay cells of the macro inputs.
set channel_hold_rows 4
set strip_hold_rows 3

# Unit regions, the first pattern that matches a cell's name taking it. The stack region holds
# only the banks' write, capture and address registers, so that the selection of the five read
# words for the traceback sits in the west strip and no channel carries another channel's words.
# Inclusive regions hold their units and let other cells in, but the legalizer keeps every cell
# outside a group out of them, so later stages join glue and repair cells to the region in which
# they stand (join_regions).
set region_type INCLUSIVE
set region_units {
  stack   {u_survivor.g_bank* u_survivor.write_word* u_survivor.capture_word* u_survivor.bank_*}
  north   {u_tx* u_mapper* u_precoder* u_tap_bank*}
  receive {u_rx_front* u_branch* u_acs*}
  west    {u_traceback* u_rx_output* u_survivor*}
  south   {u_reg* u_lms*}
}

proc unit_region {name} {
  dict for {region patterns} $::region_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $region }
    }
  }
  return ""
}

read_physical
read_libraries
read_verilog $build/results/synth.v
link_design thp_codec
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Cell area with every flop counted as its scan twin, and the area of each unit.
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $scan_equivalents $master_name]} {
    set master [$db findMaster [dict get $scan_equivalents $master_name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$master_name eq $sram_master && [regexp $bank_index_pattern [$inst getName] -> index]} {
      dict set banks $index $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set region [unit_region [$inst getName]]
  if {$region ne ""} {
    set sum [expr {[dict exists $unit_area $region] ? [dict get $unit_area $region] : 0.0}]
    dict set unit_area $region [expr {$sum + $area}]
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4}} {
  error "expected five $sram_master banks numbered 0 to 4, found [dict keys $banks]"
}

# Die 1.5 times as wide as tall, and a core of the chosen utilization inside the margins.
# The margins are whole sites and rows, so the rows and tracks start on the die's grid.
# FLOORPLAN_OUTLINE names a file that gives the die, the core and every pin instead, as a later
# netlist of the same slot must keep them. Only the regions and the stack are then sized here.
set outline_file [expr {[info exists ::env(FLOORPLAN_OUTLINE)] ? $::env(FLOORPLAN_OUTLINE) : ""}]
if {$outline_file eq ""} {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set linear [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
  set constant [expr {4 * $margin_x * $margin_y - $core_target}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [snap [expr {$aspect * $die_height}] $site_width]
  set core_width [expr {$die_width - 2 * $margin_x}]
} else {
  source $outline_file
  lassign $outline_die die_lx die_ly die_width die_height
  lassign $outline_core margin_x margin_y core_ux core_uy
  if {$die_lx != 0 || $die_ly != 0} { error "$outline_file: the die must start at the origin" }
  set core_width [expr {$core_ux - $margin_x}]
  set core_height [expr {$core_uy - $margin_y}]
  puts [format "floorplan: outline from %s, %d pins" $outline_file [llength $outline_pins]]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid of 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# The regions and the stack tile the core. The stack column (keep-out, stack, bank 0's strip) has
# a fixed height and sits under the north band. The north band takes the full width, the receive
# column the east end from the stack to the east edge and from the south edge up, the south region
# the rest below the stack, and the west strip the rest beside it.
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set bank0_master [[dict get $banks 0] getMaster]
set macro_width [um [$bank0_master getWidth]]
set macro_height [um [$bank0_master getHeight]]
set channel_height [expr {$channel_rows * $row_height}]
set stack_height [expr {5 * $macro_height + 2 * $back_to_back_gap + 2 * $channel_height}]
set stack_x [snap [expr {$core_lx + $west_strip_width}] $gcell_pitch]
set stack_ux [expr {$stack_x + $macro_width}]
set column_lx $stack_ux

# The north band is sized so that it and the receive column come out equally full. The south region
# and the west strip are then emptier, which leaves room for the trunks that pass them.
set column_width [expr {$core_ux - $column_lx}]
set north_area [dict get $unit_area north]
set receive_area [dict get $unit_area receive]
set north_height [expr {$north_area * $column_width * $core_height / ($receive_area * $core_width + $north_area * $column_width)}]
set north_height [snap $north_height $row_height]

# FLOORPLAN_NORTH_FILL sizes the band from its units' area at that fill instead. The compact die's
# receive column can't be as wide as the band is long, so equal fill would make the band too low.
if {[info exists ::env(FLOORPLAN_NORTH_FILL)]} {
  set north_height [snap_up [expr {$north_area / ($::env(FLOORPLAN_NORTH_FILL) * $core_width)}] $row_height]
}
set north_ly [expr {$core_uy - $north_height}]

# Given pins stay where they are, so the band reaches down past the lowest payload-in or
# symbol-out pin, which must lie beside it.
if {$outline_file ne ""} {
  foreach pin $outline_pins {
    lassign $pin name layer x y
    if {[string match tx_* $name] && $y < $north_ly} {
      set north_ly [snap_down $y $row_height]
    }
  }
  set north_height [expr {$core_uy - $north_ly}]
}

# SRAM stack, from the bottom: bank 0 R0, bank 1 MX, channel, bank 2 R0, bank 3 MX, channel, bank 4 R0.
set stack_top [snap_down [expr {$north_ly - $north_keepout}] 0.005]
set stack_bottom [expr {$stack_top - $stack_height}]
set bank_y(0) $stack_bottom
set bank_y(1) [expr {$bank_y(0) + $macro_height + $back_to_back_gap}]
set bank_y(2) [expr {$bank_y(1) + $macro_height + $channel_height}]
set bank_y(3) [expr {$bank_y(2) + $macro_height + $back_to_back_gap}]
set bank_y(4) [expr {$bank_y(3) + $macro_height + $channel_height}]
set bank_orient {0 R0 1 MX 2 R0 3 MX 4 R0}
foreach index {0 1 2 3 4} {
  set inst [dict get $banks $index]
  $inst setOrient [dict get $bank_orient $index]
  $inst setLocation [dbu $stack_x] [dbu $bank_y($index)]
  $inst setPlacementStatus FIRM
}
set channel1 [list $stack_x [expr {$bank_y(1) + $macro_height}] $stack_ux $bank_y(2)]
set channel2 [list $stack_x [expr {$bank_y(3) + $macro_height}] $stack_ux $bank_y(4)]
set bank0_strip_ly [snap_down [expr {$stack_bottom - $bank0_strip_rows * $row_height - $macro_halo}] $row_height]
set bank0_strip [list $stack_x $bank0_strip_ly $stack_ux $stack_bottom]
set south_uy $bank0_strip_ly
if {$south_uy < $core_ly + $south_rows_least * $row_height} {
  error "the SRAM stack leaves [expr {$south_uy - $core_ly}] um for the south region under a north band of $north_height um"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The read words of all five banks leave the stack at its west end and turn north or south to
# the traceback and the output, and the write data fan out at its east end. Lanes without rows
# along both ends keep logic off the corners, so that the turns spread out, and hold no rails, so
# that no rail-to-strap vias take their tracks. The east-west wires that pass north of the stack
# crowded the gcells along its top where they cross the straps, so a lane runs there too.
set north_lane_uy [expr {$stack_top + $macro_halo + $north_lane_rows * $row_height}]
set lanes {}

# FLOORPLAN_WEST_TURN gives bank 0's read words a lane for their turn at the west end: from the west
# lane down past bank 0's strip into the top rows of the south region, and this far into the strip.
# In the compact the south region is full enough that the words found no room there.
if {[info exists ::env(FLOORPLAN_WEST_TURN)]} {
  set turn_rows 4
  lappend lanes [list [expr {$stack_x - $west_lane_width}] [expr {$bank0_strip_ly - $turn_rows * $row_height}] \
    [expr {$stack_x + $::env(FLOORPLAN_WEST_TURN)}] $stack_bottom]
}
lappend lanes \
  [list [expr {$stack_x - $west_lane_width}] $stack_bottom $stack_x $stack_top] \
  [list $stack_ux [expr {$east_lane_down ? $bank0_strip_ly : $stack_bottom}] [expr {$stack_ux + $east_lane_width}] $stack_top] \
  [list [expr {$stack_x - $west_lane_width}] $stack_top [expr {$stack_ux + $east_lane_width}] $north_lane_uy]
foreach lane $lanes {
  lassign $lane lane_lx lane_ly lane_ux lane_uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $lane_ly || [um [$box yMin]] >= $lane_uy} continue
    if {[um [$box xMax]] <= $lane_lx || [um [$box xMin]] >= $lane_ux} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set name [$row getName]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {int(([dbu $lane_lx] - $row_lx) / $pitch)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_lx $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$row_lx + int(ceil(double([dbu $lane_ux] - $row_lx) / $pitch)) * $pitch}]
    set east_sites [expr {($row_ux - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Hold rows in the middle of each channel and at the bottom of bank 0's strip stay outside every
# region. The hold cells of the macro inputs go there, and so can any cell that the layout tools
# add before it joins a region, since the repair finds no room for cells of no region inside the
# regions. Soft blockages keep the placer's own cells out of them.
set stack_boxes {}
set hold_bands {}
foreach channel [list $channel1 $channel2] {
  lassign $channel x1 y1 x2 y2
  set band_ly [snap_down [expr {($y1 + $y2) / 2 - $channel_hold_rows * $row_height / 2}] $row_height]
  set band_uy [expr {$band_ly + $channel_hold_rows * $row_height}]
  lappend hold_bands [list $x1 $band_ly $x2 $band_uy]
  lappend stack_boxes [list $x1 $y1 $x2 $band_ly] [list $x1 $band_uy $x2 $y2]
}
lassign $bank0_strip x1 y1 x2 y2
set band_uy [expr {$y1 + $strip_hold_rows * $row_height}]
lappend hold_bands [list $x1 $y1 $x2 $band_uy]
lappend stack_boxes [list $x1 $band_uy $x2 $y2]
foreach band $hold_bands {
  create_blockage -soft -region $band
}

# FLOORPLAN_RECEIVE_FILL makes the receive column an L for a die too narrow for the whole column
# east of the stack. Its lower part lies under the stack's east end, as high as the south region,
# and as wide as the column's units need at that fill.
set south_ux $column_lx
set receive_boxes [list [list $column_lx $core_ly $core_ux $north_ly]]
if {[info exists ::env(FLOORPLAN_RECEIVE_FILL)]} {
  set column_target [expr {$receive_area / $::env(FLOORPLAN_RECEIVE_FILL)}]
  set lower_area [expr {$column_target - $column_width * ($north_ly - $core_ly)}]
  if {$lower_area > 0} {
    set south_ux [snap_down [expr {$column_lx - $lower_area / ($south_uy - $core_ly)}] $gcell_pitch]
    lappend receive_boxes [list $south_ux $core_ly $column_lx $south_uy]
  }
}

# The keep-out over the stack joins the north band, and the west strip reaches the stack, so that
# no row but the hold rows lies outside a region.
set region_boxes [dict create \
  north   [list [list $core_lx $north_ly $core_ux $core_uy] [list $stack_x $stack_top $stack_ux $north_ly]] \
  receive $receive_boxes \
  south   [list [list $core_lx $core_ly $south_ux $south_uy]] \
  west    [list [list $core_lx $south_uy $stack_x $north_ly]] \
  stack   $stack_boxes]

dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[unit_region [$inst getName]] eq $name} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "region %-8s %6d cells %10.0f um2 of cells in %10.0f um2, %.1f%% full" $name $members \
    [dict get $unit_area $name] $box_area [expr {100 * [dict get $unit_area $name] / $box_area}]]
}

# A buffer at every port that switches, added here so that the buffers take part in placement.
# The port buffering leaves out inputs under case analysis, so scan_mode gets its buffer by hand,
# and scan_en after the scan flops join it.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_2 -net scan_mode -buffer_name port_buffer -net_name port_buffer

# The placer keeps cells of no region out of every region, and the regions fill the core, so the
# top level's own cells join the region that most of their neighbours belong to. Wide nets (clock,
# resets, scan enable) say nothing about a place and are left out.
set glue_region south
set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 32} continue
    foreach pin $pins {
      set group [[$pin getInst] getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  set best $glue_region
  set most 0
  dict for {name count} $votes {
    if {$count > $most} { set best $name; set most $count }
  }
  [$block findGroup $best] addInst $inst
  dict incr joined $best
}
puts "top-level cells joined to regions: $joined"

# The register file reads back both tap banks, 200 bits from the north band. Its multiplexer
# gates join the region of the registers that they read, so that only the selected word runs
# south through the west strip. A gate moves when every narrow input comes from one other region;
# wide nets (the selects) have no say. The pass repeats until the tree is taken in.
set selector_patterns {u_reg_file*}
set narrow_fanout 4
set moves [dict create]
for {set pass 0} {$pass < 32} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} continue
    set selector 0
    foreach pattern $selector_patterns {
      if {[string match $pattern [$inst getName]]} { set selector 1 }
    }
    if {!$selector} continue
    set home [$inst getGroup]
    if {$home eq "NULL"} continue
    set sources {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > $narrow_fanout + 1} continue
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set group [[$pin getInst] getGroup]
          lappend sources [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
      }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 1 && [lindex $sources 0] ni [list "" [$home getName]]} {
      $home removeInst $inst
      [$block findGroup [lindex $sources 0]] addInst $inst
      dict incr moves [lindex $sources 0]
      incr moved
    }
  }
  if {!$moved} break
}
puts "read-back gates joined the registers that they read: $moves"

# Pins by edge and band. Payload in and symbols out use the north band, decoded payload the
# height of the stack, equalized symbols the receive column, and the rest the south region.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}
# A given outline places each pin where it gives, and every port must have one.
if {$outline_file eq ""} {
  set_io_pin_constraint -pin_names [port_names {tx_pld_*}] -region left:$north_ly-$core_uy
  set_io_pin_constraint -pin_names [port_names {rx_pld_*}] -region left:$stack_bottom-$stack_top
  set_io_pin_constraint -pin_names [port_names {tx_sym_*}] -region right:$north_ly-$core_uy
  set_io_pin_constraint -pin_names [port_names {rx_sym_*}] -region right:$core_ly-$north_ly
  set_io_pin_constraint -pin_names [port_names {reg_* scan_* sym_clk ctl_clk sym_rst_n ctl_rst_n}] \
    -region bottom:$core_lx-$column_lx
  place_pins -hor_layers Metal3 -ver_layers Metal2
} else {
  set given {}
  foreach pin $outline_pins {
    lassign $pin name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "$outline_file: no port $name in the netlist" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend given $name
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $given} { error "$outline_file: no position for port [$bterm getName]" }
  }
}

set_routing_layers -signal $signal_layers

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2 with scan flops, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set region_area 0.0
dict for {name boxes} $region_boxes {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set glue_area [expr {$core_width * $core_height - $region_area - 5 * $macro_width * $macro_height}]
puts [format "floorplan: %.0f um2 of the core (%.1f%%) lie outside the regions and macros" \
  $glue_area [expr {100 * $glue_area / ($core_width * $core_height)}]]
puts [format "floorplan: north band %.2f um high, receive column %.2f um wide, south region %.2f um high, stack at x %.2f from y %.2f to %.2f" \
  $north_height $column_width [expr {$south_uy - $core_ly}] $stack_x $stack_bottom $stack_top]
if {$south_ux != $column_lx} {
  puts [format "floorplan: receive column's lower part %.2f x %.2f um under the stack's east end, south region %.2f um wide" \
    [expr {$column_lx - $south_ux}] [expr {$south_uy - $core_ly}] [expr {$south_ux - $core_lx}]]
}

save_stage floorplan
