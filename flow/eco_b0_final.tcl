# Reedsport-QOS B0 routed layout checks

source [file join [file dirname [info script]] common.tcl]

# Read the views of the A0 layout, then the spliced B0 layout
set eco_out $flow_out
set flow_out $::env(ECO_BASE)
uplevel #0 [list source $flow_out/plan.tcl]
read_views
set flow_out $eco_out
read_def $flow_out/final.def
read_constraints

# Count what the router left
set reports $flow_out/reports
file mkdir $reports
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
detailed_route -check_only -output_drc $reports/eco_route_drc_final.rpt -verbose 0
set channel [open $reports/eco_route_drc_final.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
set wiring [check_wiring]
puts "route: $markers router violations, $wiring wiring faults, $antennas antenna violations"

# Check the layout and save it
check_supplies
check_endpoints
if {$markers > 0 || $antennas > 0} {
    flow_fail "$markers router violations and $antennas antenna violations after the change"
}
write_db $flow_out/final.odb
write_verilog $flow_out/final.v
puts "stage eco_b0_final: saved $flow_out/final.odb"
