# Synthesis of thp_codec at the slow corner (1.08 V, 125 C), flat, registers kept as written.
# Words: file list, constraints, build folder. PLATFORM_DIR and SRAM_DIR name the views.

lassign $argv file_list sdc_file out_dir
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set top thp_codec

set_thread_count $::env(TOOL_THREADS)

# libraries and wires
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Every plain flop maps to sg13g2_dfrbpq_1, so the scan swap to sg13g2_sdfrbpq_1 keeps pins and drive.
# Delay cells are left to hold repair, and clock gates come only from the RTL.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
}

# Logic is optimised across the units, then grouped back into them, so every cell name starts with its unit.
set_keep_hierarchy -all -across

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_folder [file dirname $file_list]
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources [file join $list_folder $line]
}
close $channel
read_rtl -top $top {*}$sources

set_reset_inputs {sym_rst_n ctl_rst_n}
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
set_dont_touch $clock_gates

synthesize -effort high

# reports
file mkdir $out_dir/reports $out_dir/results
report_results > $out_dir/reports/synth_results.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_check_types > $out_dir/reports/synth_design_rules.txt

write_netlist -flat -paths $out_dir/results/synth.v

# Cell count and area per unit, from the first part of each flat instance name.
set units [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  set area [get_property $cell area]
  set macro [get_property $cell is_macro]
  set entry [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0 0 0.0}}]
  lassign $entry cells cell_area macros macro_area
  if {$macro} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  dict set units $unit [list $cells $cell_area $macros $macro_area]
}
set report [open $out_dir/reports/synth_units.txt w]
puts $report [format "%-24s %8s %12s %7s %12s" unit cells area_um2 macros macro_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells cell_area macros macro_area
  puts $report [format "%-24s %8d %12.1f %7d %12.1f" $unit $cells $cell_area $macros $macro_area]
}
close $report
