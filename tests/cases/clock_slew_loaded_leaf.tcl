# Bad case for the clock report: 0.6 pF more on the ctl_clk leaf of the register port's held write
#
# The clock report sources this after the design and constraints are read. The leaf net gets the
# load of a long detour, so the slew at its clock pins goes over the limit at both corners and in
# both modes, on ctl_clk, whose tree is well within the limit otherwise. The leaf clocks no port
# register in releases 1.0 and 1.3, so port-register skew stays as it was there.

set register [get_cells {u_reg_port.held_write$*}]
if {[llength $register] != 1} {
  error "[llength $register] registers of held_write found, one expected"
}
set_load 0.6 [get_nets -of_objects [get_pins -of_objects $register -filter "is_register_clock"]]
