# Bad case of the SDC check: a budget still counts from the sign-off helper, which a plain timer
# lacks (make handoff-sdc-check VIEWS_SDC_CASE=tests/cases/views_sdc_helper.sdc)

create_clock -name sym_clk -period 7.518 [get_ports sym_clk]
set_input_delay {*}[at_mean_arrival sym_clk] -max 3.0 [get_ports {rx_sym_valid rx_sym_i[*] rx_sym_q[*]}]
