# Reedsport-QOS global routing

source [file join [file dirname [info script]] common.tcl]
open_stage 10_clock_tree $repair_corners 1
set_propagated_clock [all_clocks]

set reports $flow_out/reports
file mkdir $reports

# Route signals on M2 to M7, clocks from M4, and keep M8 and M9 for the grid
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
global_route -congestion_report_file $reports/11_congestion.rpt -congestion_iterations 100 -verbose

# Repair on the global routes, and route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max > $reports/11_worst_slack_before_repair.txt
report_worst_slack -min >> $reports/11_worst_slack_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/11_congestion_repair.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/11_worst_slack.txt
report_worst_slack -min >> $reports/11_worst_slack.txt
report_tns > $reports/11_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/11_setup_paths.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/11_hold_paths.txt
puts "timing: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Check the stage
check_macros
check_supplies
check_endpoints
save_stage 11_global_route
