# Reedsport-QOS detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 7_repair

# Legalize the cells in their rows
detailed_placement

# Repair setup again on the legal places, since the first pass stops short of the paths it can mend
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $flow_out/reports
file mkdir $reports
report_worst_slack -max > $reports/8_worst_slack.txt
report_tns > $reports/8_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/8_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/8_setup_ends.txt
report_design_area > $reports/8_area.txt

# Hold the admit loop to its reserve for the B0 gate
foreach pattern $admit_loop_registers {
    if {![llength [get_cells -quiet $pattern]]} {
        flow_fail "the admit loop pattern $pattern matches no register"
    }
}
set admit_loop [get_cells $admit_loop_registers]
set admit_ends [get_pins -of_objects $admit_loop -filter "direction == input"]
report_checks -path_delay max -from $admit_loop -to $admit_ends -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/8_admit_loop.txt
set admit_slack [get_property [lindex [find_timing_paths -path_delay max -from $admit_loop -to $admit_ends] 0] slack]
puts "timing: admit loop worst slack [format %.1f $admit_slack] ps against a reserve of $admit_loop_reserve ps"
puts "timing: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, total negative [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"

# Check the stage
check_macros
check_supplies
check_endpoints
save_stage 8_detail_place
