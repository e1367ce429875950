# Bad case of the view check: the view loses the clock-to-output arcs of the east outputs
#
# Sourced by scripts/check_views.tcl once the wrapper is constrained
# (make handoff-check VIEWS_CASE=tests/cases/views_lost_arc.tcl). The east output group then
# has no path, which the check must report as a failure.

# The wrapper's ports carry the names of the block's pins.
foreach port [get_ports tx_sym_*] {
  set_disable_timing -from sym_clk -to [get_full_name $port] [get_cells u_block]
}
