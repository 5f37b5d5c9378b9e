# Reedsport-QOS hand-off views of one revision at one corner

source [file join [file dirname [info script]] common.tcl]
set views_out $::env(VIEWS_OUT)
set views_db $::env(VIEWS_DB)
set views_revision $::env(VIEWS_REVISION)
set view_corner $::env(VIEWS_CORNER)
file mkdir $views_out

# Read the views and plan of the A0 layout, which both revisions share, then the revision's
# routed database. Load one corner alone, because with several loaded the model takes the slow
# clock-to-output.
uplevel #0 [list source $flow_out/plan.tcl]
read_views [list $view_corner $view_corner]
read_db $views_db
set_wire_values
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
puts "views: opened $views_db ($views_revision) at the $view_corner corner"

# Extract the routed wires and time with them
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
set spef $views_out/reedsport_qos_$view_corner.spef
write_spef $spef
read_spef $spef
puts "views: wrote $spef"

# Report the slack that the model carries
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "views: $views_revision $view_corner worst setup slack [format %.1f $setup_slack] ps, worst hold slack [format %.1f $hold_slack] ps"

# Write the timing model
set liberty $views_out/reedsport_qos_$view_corner.lib
write_timing_model -corner $view_corner -library_name reedsport_qos_${views_revision}_$view_corner $liberty
puts "views: wrote $liberty"
set views [list $spef $liberty]

# Write the abstract and the netlist from the slow session only
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_out/reedsport_qos.lef
    write_verilog $views_out/reedsport_qos.v
    lappend views $views_out/reedsport_qos.lef $views_out/reedsport_qos.v
    puts "views: wrote the abstract and the netlist"
}

# Fail on a view that is missing or empty
foreach view $views {
    if {![file exists $view] || [file size $view] == 0} {
        flow_fail "view $view is missing or empty"
    }
    puts "views: $view has [file size $view] bytes"
}
