# Verilog netlist of the placed checkpoint

set build $::env(FLOW_BUILD)
file mkdir $build/results

read_db $build/place.odb
write_verilog $build/results/place.v
