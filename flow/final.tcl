# Reedsport-QOS final views and routed timing

source [file join [file dirname [info script]] common.tcl]
open_stage 12_detail_route $repair_corners 1
set_propagated_clock [all_clocks]

set reports $flow_out/reports
file mkdir $reports

# Write the layout before extraction, which drops the router's patches
write_def $flow_out/final.def
write_verilog $flow_out/final.v
write_db $flow_out/final.odb

# Extract the routed wires and report timing at both corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max > $reports/13_worst_slack.txt
report_worst_slack -min >> $reports/13_worst_slack.txt
report_tns > $reports/13_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/13_setup_paths.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/13_hold_paths.txt
report_clock_latency > $reports/13_clock_latency.txt
report_design_area > $reports/13_area.txt
write_clock_arrivals $reports/13_clock_arrivals.txt
puts "timing: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Report the admit loop against its reserve
set admit_loop [get_cells $admit_loop_registers]
set admit_ends [get_pins -of_objects $admit_loop -filter "direction == input"]
report_checks -path_delay max -from $admit_loop -to $admit_ends -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/13_admit_loop.txt
set admit_slack [get_property [lindex [find_timing_paths -path_delay max -from $admit_loop -to $admit_ends] 0] slack]
puts "timing: admit loop worst slack [format %.1f $admit_slack] ps against a reserve of $admit_loop_reserve ps"

# Count the wire length of the signal nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {$length + [$wire getLength]}]
}
puts "route: signal wire [format %.0f [expr {double($length) / $dbu}]] um"
puts "stage final: saved $flow_out/final.def"
