# thp_codec functional mode

# registers of the reported path groups
set first_tap_loop_registers {*u_precoder*x_loop*}
set r2_update_registers {*u_precoder*sum_r2*}
set acs_registers {*u_acs*metric*}

# The symbol period and the bound on the crossings are settings, so that a speed grade is timed
# by the same constraints. The defaults are those of release 1.0.
set sym_clk_period [expr {[info exists ::env(SYM_CLK_PERIOD)] ? $::env(SYM_CLK_PERIOD) : 7.518}]
set crossing_bound [expr {[info exists ::env(CROSSING_BOUND)] ? $::env(CROSSING_BOUND) : 7.5}]

# clocks
create_clock -name sym_clk -period $sym_clk_period [get_ports sym_clk]
create_clock -name ctl_clk -period 20.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.23 [get_clocks sym_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {sym_clk ctl_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode. Shift mode times the scan paths with both pins held high.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# design rules
set_max_fanout 20 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.060 [get_ports {rx_pld_valid rx_pld_data[*]}]
set_load 0.010 [get_ports {tx_sym_valid tx_sym_i[*] tx_sym_q[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival sym_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# west edge, framer a few hundred microns away
set west_inputs [get_ports {tx_pld_valid tx_pld_data[*]}]
set west_outputs [get_ports {rx_pld_valid rx_pld_data[*]}]
set_input_delay {*}$sym_outside -max 3.8 $west_inputs
set_input_delay {*}$sym_outside -min 0.0 $west_inputs
set_output_delay {*}$sym_outside -max 3.8 $west_outputs
set_output_delay {*}$sym_outside -min 0.0 $west_outputs

# east edge, front end abutting
set east_inputs [get_ports {rx_sym_valid rx_sym_i[*] rx_sym_q[*]}]
set east_outputs [get_ports {tx_sym_valid tx_sym_i[*] tx_sym_q[*]}]
set_input_delay {*}$sym_outside -max 3.0 $east_inputs
set_input_delay {*}$sym_outside -min 0.0 $east_inputs
set_output_delay {*}$sym_outside -max 3.0 $east_outputs
set_output_delay {*}$sym_outside -min 0.0 $east_outputs

# south edge, register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctl_outside -max 9.0 $register_inputs
set_input_delay {*}$ctl_outside -min 0.0 $register_inputs
set_output_delay {*}$ctl_outside -max 9.0 $register_outputs
set_output_delay {*}$ctl_outside -min 0.0 $register_outputs

# scan ports, timed in shift mode
set sym_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sym_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sym_outside -max 9.0 $sym_scan_inputs
set_input_delay {*}$sym_outside -min 0.0 $sym_scan_inputs
set_output_delay {*}$sym_outside -max 9.0 $sym_scan_outputs
set_output_delay {*}$sym_outside -min 0.0 $sym_scan_outputs
set_input_delay {*}$ctl_outside -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_outside -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_outside -min 0.0 [get_ports {scan_out[7]}]

# In this mode nothing drives scan_in and nothing samples scan_out, so their paths are cut here and
# timed in shift mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# The clocks are asynchronous. Every crossing is a synchronized level or data held stable while it is sampled,
# so its delay is bounded to one symbol period and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks ctl_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks sym_clk]

# The resets assert asynchronously and release through a synchronizer in their own domain, so their inputs
# are bounded like a crossing and have no hold check. The input delay only gives the bound a start.
set reset_inputs [get_ports {sym_rst_n ctl_rst_n}]
set_input_delay {*}$sym_outside 0.0 [get_ports sym_rst_n]
set_input_delay {*}$ctl_outside 0.0 [get_ports ctl_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# path groups for the loops
group_path -name first_tap_loop -to [get_pins $first_tap_loop_registers/D]
group_path -name r2_update -to [get_pins $r2_update_registers/D]
group_path -name add_compare_select -to [get_pins $acs_registers/D]
