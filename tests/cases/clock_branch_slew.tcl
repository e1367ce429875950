# Bad case for the clock report: a heavy load on the receive counter's gated clock, so that the
# slew in the gate's branch goes over the limit in every run.
set gated [[[ord::get_db_block] findInst u_reg_file.u_rx_count_gate.u_cell] findITerm GCLK]
set_load 0.5 [get_nets [[$gated getNet] getName]]
