# Reedsport-QOS design and timing repair

source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place

# Buffer every switching input at its pin, so that no port drives logic directly
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Buffer the inputs that buffer_ports passes over, such as the asynchronous register reset
foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_property [lindex $loads 0] instance] ref_name]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_buffered
    puts "place: buffered input [get_name $port]"
}

# Keep the reset port buffers, which later repair takes out because no clock times those nets
foreach port [get_ports {rst_core_n rst_reg_n}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set_dont_touch [get_property $pin instance]
    }
}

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
