# Reedsport-QOS register power, one flop at a time, on a routed layout at the typical corner
#
# Reads TRACE_DEF (a routed DEF) with the regfile abstract TRACE_REGFILE_LEF, extracts it with the
# platform's rules, applies the switching activity file TRACE_ACTIVITY (pin name, transitions per
# second and duty, as the power check of a sign-off run writes it) and the SDC TRACE_SDC, and
# writes TRACE_OUT, a table with one row for each flop, latch and clock gate: its internal,
# switching and leakage power in W, the late slews at its data and scan-in pins and at its output
# in ps, and the capacitance on its output net in fF. It fails if a register's data pin finds no
# activity in the file. It serves to compare two layouts of
# the same RTL under one activity: the registers keep their names, so their pins find the same
# figures in either netlist.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(TRACE_THREADS)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memories {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}

foreach flavour $threshold_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $::env(TRACE_REGFILE_LEF)
read_def $::env(TRACE_DEF)

# Extract with the platform's rules and read the result back, so that both layouts are judged alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(TRACE_OUT)].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# Apply the activity file to every pin and input port that it names
namespace eval ::so {}
source $::env(TRACE_ACTIVITY)
set applied 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                              [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr applied
        }
    }
}
puts "trace: activity applied to $applied pins and ports"

proc pin_slew {inst name} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {![llength $pin]} { return "" }
    return [format %.2f [expr {[get_property $pin slew_max] * 1.0}]]
}

proc net_cap {inst name} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {![llength $pin]} { return "" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    return [format %.3f [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]]
}

set table [open $::env(TRACE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\td_slew_ps\tsi_slew_ps\tq_slew_ps\tq_cap_ff"
set rows 0
set missing 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell]} continue
    set output [expr {[llength [get_pins -quiet [get_full_name $inst]/QN]] ? "QN" : \
                          ([llength [get_pins -quiet [get_full_name $inst]/GCLK]] ? "GCLK" : "Q")}]
    set data [expr {[string match ICG* $cell] ? "ENA" : "D"}]
    set name [string map {\\ {} / .} [get_full_name $inst]]
    if {![info exists ::so::activity($name.$data)]} { incr missing }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
                           {*}[sta::instance_power $inst [sta::cmd_scene]] \
                           [pin_slew $inst $data] [pin_slew $inst SI] \
                           [pin_slew $inst $output] [net_cap $inst $output]] \t]
    incr rows
}
close $table
puts "trace: $rows registers and clock gates written to $::env(TRACE_OUT), $missing whose data pin the file does not name"
if {$rows == 0 || $missing > 0} {
    puts "FLOW FAIL: no register, or registers whose data pin has no activity in the file"
    exit 1
}
