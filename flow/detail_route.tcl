# Reedsport-QOS detailed routing and fill

source [file join [file dirname [info script]] common.tcl]
open_stage 11_global_route $repair_corners 1
set_propagated_clock [all_clocks]

set reports $flow_out/reports
file mkdir $reports

# Route on the tracks, never above M7
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
detailed_route -output_drc $reports/12_route_drc.rpt -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# Mend antenna faults with bridges and route the mended nets again
set antennas [check_antennas -report_file $reports/12_antenna.rpt]
puts "route: $antennas antenna violations after routing"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/12_route_drc.rpt -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    set antennas [check_antennas -report_file $reports/12_antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose

# Count what the router left
detailed_route -check_only -output_drc $reports/12_route_drc_final.rpt -verbose 0
set channel [open $reports/12_route_drc_final.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
set wiring [check_wiring]
puts "route: $markers router violations, $wiring wiring faults, $antennas antenna violations"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations"
}

# Check the stage
check_macros
check_supplies
check_endpoints
save_stage 12_detail_route
