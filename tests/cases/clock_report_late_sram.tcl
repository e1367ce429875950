# Bad case of the clock report: the SRAM clock of bank 2 arrives 0.6 ns late
#
# The clock report sources this after the design and constraints are read. The wire into A_CLK
# gets a delay of 0.6 ns, which puts the SRAM behind its channel registers, so hold at its inputs
# must fall below the margin at both corners and in both modes.

set clock_pin [get_pins {u_survivor.g_bank\[2\].u_ram.u_macro/A_CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 0.6
