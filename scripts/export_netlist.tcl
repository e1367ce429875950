# Verilog netlist of a layout checkpoint (DESIGN, an .odb or a DEF) into NETLIST

set design $::env(DESIGN)
set netlist $::env(NETLIST)

if {[file extension $design] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_def $design
} else {
  read_db $design
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: $netlist from $design"
