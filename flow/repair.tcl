# Reedsport-QOS design and timing repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place

# Buffer every switching input at its pin, so that no port drives logic directly
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Fix slew, capacitance and fanout on the placed wires
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement
repair_design

# Size and buffer the long placed paths, since timing-driven placement leaves weak drivers on long wires
repair_timing -setup

# Check the stage
check_supplies floating
check_endpoints
save_stage 7_repair
