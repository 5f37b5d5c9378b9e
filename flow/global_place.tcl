# Reedsport-QOS global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan

# Spread the cells with timing and routing demand in view
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_placement -timing_driven -routability_driven -density $place_density

# Check the stage
check_macros
check_supplies floating
check_endpoints
save_stage 6_global_place
