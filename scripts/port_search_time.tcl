# Time the timer's path searches from single ports on a sign-off run's layout and extraction.
#
# Diagnostic for runs/audit_time.rst. Reads the run's database and SS extraction with the slow
# Liberty views, applies an SDC, and times find_timing_paths from ten input ports and to three
# output ports, one search each, as a timing audit traces ports one at a time.
# Environment: PORT_RUN (sign-off run folder), PORT_SDC (SDC to apply), PORT_LIBS (Liberty files,
# space separated), PORT_OUT (log folder; the SDC's own files are read from the project root).
set start [clock milliseconds]
proc elapsed {what} { puts "port search: [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]] s $what"; flush stdout }

suppress_message STA 1212
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
read_db $::env(PORT_RUN)/layout/final.odb
set spef $::env(PORT_RUN)/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
source $::env(PORT_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
elapsed "constraints read"
sta::worst_slack_cmd max
elapsed "first full timing"

foreach port {noc_wdata[0] noc_wdata[1] noc_araddr[3] sch_rdata[5] sch_rdata[6] noc_rdata[7] sch_wdata[9] frame_start[0] reg_addr[2] noc_aruser[1]} {
    set begin [clock milliseconds]
    set found [llength [sta::find_timing_paths -path_delay min_max -from [get_ports $port] -group_path_count 10000000]]
    elapsed "from $port: $found paths in [expr {[clock milliseconds] - $begin}] ms"
}
foreach port {noc_rdata[7] sch_wdata[9] reg_rdata[3]} {
    set begin [clock milliseconds]
    set found [llength [sta::find_timing_paths -path_delay min_max -to [get_ports $port] -group_path_count 10000000]]
    elapsed "to $port: $found paths in [expr {[clock milliseconds] - $begin}] ms"
}
