# Reedsport-QOS B0's new paths on a sign-off run's layout and extraction, one corner a session

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set lib_dir $platform_dir/lib/NLDM
set run_dir $::env(WORST_RUN)
set out_dir $::env(WORST_OUT)
set corner_name $::env(WORST_CORNER)
file mkdir $out_dir

# Read the corner's cells and memories, the sign-off layout and its extraction
foreach flavour $threshold_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner_name}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
# The run's database is in another schema, so read its DEF with the LEFs that it names
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $::env(WORST_REGFILE_LEF)
read_def $run_dir/layout/final.def
set spef $run_dir/parasitics/$corner_name.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)

set report $out_dir/b0_paths_$corner_name.rpt
file delete $report

# Report the worst path of a selection, with its slack
proc path_report {label args} {
    set paths [find_timing_paths {*}$args -sort_by_slack]
    if {![llength $paths]} {
        flow_fail "no path for $label"
    }
    report_checks {*}$args -sort_by_slack -fields {fanout cap slew} -digits 1 >> $::report
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "b0 paths: $label at $::corner_name [format %.1f $slack] ps, $start to $end"
    return $slack
}

set new_nets [get_nets b0_*]
if {![llength $new_nets]} {
    flow_fail "the layout has no B0 net"
}
set sticky_nets [get_nets {b0_sticky* b0_status_*}]
if {$corner_name eq "SS"} {
    # Late paths: the pressure input against its budget, the admit loop and the sticky bit
    path_report "sch_pressure setup" -from [get_ports sch_pressure] -path_delay max
    set admit_loop [get_cells $admit_loop_registers]
    set admit_ends [get_pins -of_objects $admit_loop -filter "direction == input"]
    set loop_slack [path_report "admit loop setup" -from $admit_loop -to $admit_ends -path_delay max]
    set gate_slack [path_report "admit loop setup through the pressure gate" -through [get_nets b0_*_valid_gated] -to $admit_ends -path_delay max]
    path_report "sticky bit setup" -through $sticky_nets -path_delay max
    path_report "new paths setup" -through $new_nets -path_delay max
    set left [expr {min($loop_slack, $gate_slack)}]
    puts "b0 paths: admit loop reserve of $admit_loop_reserve ps, [format %.1f $left] ps left"
    if {$left < $admit_loop_reserve} {
        flow_fail "the admit loop keeps [format %.1f $left] ps, under its reserve of $admit_loop_reserve ps"
    }
} else {
    # Early paths: hold on every path through a new net
    path_report "sch_pressure hold" -from [get_ports sch_pressure] -path_delay min
    path_report "sticky bit hold" -through $sticky_nets -path_delay min
    path_report "new paths hold" -through $new_nets -path_delay min
}
puts "b0 paths: wrote $report"
