# Power grid

source [file join [file dirname [info script]] common.tcl]

# straps
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set sram_metal5_width 2.2
set sram_metal5_pitch 12.0
set sram_metal5_offset 3.0
set sram_halo 1.0
set stack_cut_columns 2

open_stage scan_swap

# The array supply of the SRAMs is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails join vertical TopMetal1 straps through via stacks, and the straps are the
# block's supply pins. TopMetal2 is left to the chip. A stack under a full-width strap would close
# about five vertical tracks on Metal2 to Metal5 at every rail, so it keeps to two columns of cuts,
# which carry a rail's current with little drop.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_cut_columns

# Over each SRAM, horizontal Metal5 straps cross its Metal4 supply pins and join TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset $sram_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage power
