# Scan flop swap, before the power grid

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each flop is made anew as its scan twin, with its name, nets and region, because the
# database's own swap refuses a master with more pins. The scan data pins wait for the
# stitching after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_equivalents $master_name]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalents $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Flops that synthesis already took as scan cells, with the enable tied off.
set joined 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr joined
}

puts "scan swap: $swapped flops swapped, $joined scan cells joined to scan_en"
save_stage scan_swap
