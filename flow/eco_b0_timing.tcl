# Reedsport-QOS B0 routed timing

source [file join [file dirname [info script]] common.tcl]

# Read the views and plan of the A0 layout, then the changed database
set eco_out $flow_out
set flow_out $::env(ECO_BASE)
uplevel #0 [list source $flow_out/plan.tcl]
read_views $repair_corners
set flow_out $eco_out
read_db $flow_out/final.odb
set_wire_values
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_dont_use $::dont_use_cells
set_propagated_clock [all_clocks]

set reports $flow_out/reports
file mkdir $reports

# Extract the routed wires as the layout flow does
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max > $reports/eco_worst_slack.txt
report_worst_slack -min >> $reports/eco_worst_slack.txt
report_tns > $reports/eco_tns.txt
puts "timing: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Report the worst path of a selection, with its slack
proc path_report {name label args} {
    set paths [find_timing_paths {*}$args -sort_by_slack]
    if {![llength $paths]} {
        flow_fail "no path for $label"
    }
    report_checks {*}$args -sort_by_slack -fields {fanout cap slew} -digits 1 >> $::reports/eco_$name.txt
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "timing: $label [format %.1f $slack] ps, $start to $end"
    return $slack
}
foreach name {pressure admit_loop new_paths} {
    file delete $reports/eco_$name.txt
}

# Pressure input against its budget, late at SS and early at both corners
set pressure [get_ports sch_pressure]
path_report pressure "sch_pressure setup at SS" -from $pressure -path_delay max -scenes slow
path_report pressure "sch_pressure hold at FF" -from $pressure -path_delay min -scenes fast
path_report pressure "sch_pressure hold at SS" -from $pressure -path_delay min -scenes slow

# Admit loop against its reserve, then the loop paths through the new gates alone
set admit_loop [get_cells $admit_loop_registers]
set admit_ends [get_pins -of_objects $admit_loop -filter "direction == input"]
set loop_slack [path_report admit_loop "admit loop setup at SS" -from $admit_loop -to $admit_ends -path_delay max -scenes slow]
set gated [get_nets b0_*_valid_gated]
set gate_slack [path_report admit_loop "admit loop through the pressure gate at SS" -through $gated -to $admit_ends -path_delay max -scenes slow]
path_report admit_loop "pressure and urgency terms into the admit loop at SS" -through [get_nets b0_*_blocked] -path_delay max -scenes slow
set pressure_flop [get_cells -of_objects [get_pins -of_objects [get_nets b0_sch_pressure_*] -filter "direction == input && name == D"]]
path_report admit_loop "pressure register into the admit loop at SS" -from $pressure_flop -path_delay max -scenes slow
puts "timing: admit loop reserve of $admit_loop_reserve ps, [format %.1f [expr {min($loop_slack, $gate_slack)}]] ps left"

# Hold at FF and setup at SS on every path through a new net
set new_nets [get_nets b0_*]
path_report new_paths "new paths hold at FF" -through $new_nets -path_delay min -scenes fast
path_report new_paths "new paths hold at SS" -through $new_nets -path_delay min -scenes slow
path_report new_paths "new paths inside the block, hold at FF" -through [get_nets {b0_*_blocked b0_*_valid_gated}] -path_delay min -scenes fast
path_report new_paths "sticky bit setup at SS" -through [get_nets {b0_sticky* b0_status_*}] -path_delay max -scenes slow
path_report new_paths "sticky bit hold at FF" -through [get_nets {b0_sticky* b0_status_*}] -path_delay min -scenes fast
path_report new_paths "new paths setup at SS" -through $new_nets -path_delay max -scenes slow
if {min($loop_slack, $gate_slack) < $admit_loop_reserve} {
    flow_fail "the admit loop keeps [format %.1f [expr {min($loop_slack, $gate_slack)}]] ps, under its reserve of $admit_loop_reserve ps"
}
