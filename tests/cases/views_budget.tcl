# Bad case of the view check: the east inputs get a budget of 3.5 ns, not the specification's
#
# Sourced by scripts/check_views.tcl once the wrapper is constrained
# (make handoff-check VIEWS_CASE=tests/cases/views_budget.tcl). Setup slack of the east inputs
# then moves 0.5 ns (functional mode) or 5.5 ns (shift mode) away from sign-off's.

set_input_delay -clock sym_clk -max [expr {3.5 + [dict get $arrival sym_clk $corner max]}] \
  [get_ports {rx_sym_valid rx_sym_i[*] rx_sym_q[*]}]
