# Bad case for the clock report: the west output register of rx_pld_data[6] clocked 0.4 ns late
#
# The clock report sources this after the design and constraints are read. The wire into the
# register's clock pin gets a delay of 0.4 ns, which puts it far outside the band of the port
# registers around their mean, so port-register skew must fail at both corners and in both modes.

set register [get_cells {u_rx_output.rx_pld_data\[6\]*}]
if {[llength $register] != 1} {
  error "[llength $register] registers of rx_pld_data\[6\] found, one expected"
}
set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 0.4
