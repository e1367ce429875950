# thp_codec scan shift mode

# The bound on the crossings is a setting of the speed grade, 7.5 ns by default as in release 1.0.
set crossing_bound [expr {[info exists ::env(CROSSING_BOUND)] ? $::env(CROSSING_BOUND) : 7.5}]

# clocks
create_clock -name sym_clk -period 40.0 [get_ports sym_clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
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

# The tester holds both scan pins high while it shifts, which opens every clock gate and passes
# the resets straight to the flops.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# design rules
set_max_fanout 20 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.060 [get_ports {rx_pld_valid rx_pld_data[*]}]
set_load 0.020 [get_ports {tx_sym_valid tx_sym_i[*] tx_sym_q[*] reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival sym_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# symbol-domain ports and the seven symbol-domain chains
set sym_inputs [get_ports {tx_pld_valid tx_pld_data[*] rx_sym_valid rx_sym_i[*] rx_sym_q[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sym_outputs [get_ports {rx_pld_valid rx_pld_data[*] tx_sym_valid tx_sym_i[*] tx_sym_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sym_outside -max 9.0 $sym_inputs
set_input_delay {*}$sym_outside -min 0.0 $sym_inputs
set_output_delay {*}$sym_outside -max 9.0 $sym_outputs
set_output_delay {*}$sym_outside -min 0.0 $sym_outputs

# register port and the control-domain chain
set ctl_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set ctl_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$ctl_outside -max 9.0 $ctl_inputs
set_input_delay {*}$ctl_outside -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_outside -max 9.0 $ctl_outputs
set_output_delay {*}$ctl_outside -min 0.0 $ctl_outputs

# The clocks are asynchronous. Every crossing is a synchronized level or data held stable while it is sampled,
# so its delay is bounded to one symbol period and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks ctl_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks sym_clk]

# With scan_mode high the reset inputs reach the flops directly. They stay asynchronous, so they are
# bounded like a crossing and have no hold check. The input delay only gives the bound a start.
set reset_inputs [get_ports {sym_rst_n ctl_rst_n}]
set_input_delay {*}$sym_outside 0.0 [get_ports sym_rst_n]
set_input_delay {*}$ctl_outside 0.0 [get_ports ctl_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
