# Reedsport-QOS clock arrival at the port registers and memories against the constraints' reference,
# on a sign-off run's layout and extraction (PORT_RUN, the run's folder), or on a layout stage with
# the flow's own estimate (PORT_RUN, the flow's folder, and PORT_STAGE), one corner a session
#
# Writes PORT_OUT/port_arrivals_CORNER.txt: for each clock, the reference pin that the SDC's
# at_mean_arrival chose, and for each port register and memory clock pin its group and its early
# and late clock arrival, all in ps. scripts/port_arrivals.py reads the files of both corners.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set lib_dir $platform_dir/lib/NLDM
set memories {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
set run_dir $::env(PORT_RUN)
set out_dir $::env(PORT_OUT)
set corner_name $::env(PORT_CORNER)
file mkdir $out_dir

foreach flavour $threshold_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner_name}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
read_lef $::env(PORT_REGFILE_LEF)
if {[info exists ::env(PORT_STAGE)]} {
    # A layout stage's database, with the wires estimated from the placement
    read_db $run_dir/$::env(PORT_STAGE).odb
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
    set_wire_rc -clock -layer $clock_wire_layer
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    # A sign-off run: its database is in another schema, so read its DEF, and its extraction
    read_def $run_dir/layout/final.def
    read_spef $run_dir/parasitics/$corner_name.spef
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
}

# Port groups by name, as the specification's port budgets group them
set groups {
    noc_in {noc_arvalid noc_arid* noc_araddr* noc_arlen* noc_arsize* noc_arburst* noc_aruser*
            noc_awvalid noc_awid* noc_awaddr* noc_awlen* noc_awsize* noc_awburst* noc_awuser*
            noc_wvalid noc_wdata* noc_wstrb* noc_wlast noc_rready noc_bready}
    noc_out {noc_arready noc_awready noc_wready noc_rvalid noc_rid* noc_rdata* noc_rresp* noc_rlast
             noc_bvalid noc_bid* noc_bresp*}
    sch_in {sch_arready sch_awready sch_wready sch_rvalid sch_rid* sch_rdata* sch_rresp* sch_rlast
            sch_bvalid sch_bid* sch_bresp* sch_pressure}
    sch_out {sch_arvalid sch_arid* sch_araddr* sch_arlen* sch_arsize* sch_arburst* sch_arqos*
             sch_awvalid sch_awid* sch_awaddr* sch_awlen* sch_awsize* sch_awburst* sch_awqos*
             sch_wvalid sch_wdata* sch_wstrb* sch_wlast sch_rready sch_bready}
    frame_in {frame_start*}
    reg_in {reg_req reg_we reg_addr* reg_wdata*}
    reg_out {reg_ack reg_rdata*}
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} { return $pin }
    }
    return {}
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc edge_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        flow_fail "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

set out [open $out_dir/port_arrivals_$corner_name.txt w]
puts $out "# clock arrivals against the constraints' reference, corner $corner_name, written by flow/port_arrivals.tcl"
puts $out "# run $run_dir"

# The reference pin of each clock, as at_mean_arrival chooses it while the SDC is read
set references 0
foreach clock {clk_core clk_reg} {
    set options [at_mean_arrival $clock]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} {
        flow_fail "at_mean_arrival gives $clock no reference pin"
    }
    set pin [lindex $options $at+1]
    lassign [edge_arrival $pin] early late
    puts $out "reference $clock [get_full_name $pin] $early $late"
    incr references
}

set registers 0
dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        flow_fail "group $group matches no port"
    }
    if {[string match *_in $group]} {
        set pins [get_fanout -from $ports -endpoints_only]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set seen {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] in $::memories} continue
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set clock [clock_pin $inst]
        if {![llength $clock]} continue
        set clocks [lmap c [get_property $clock clocks] {get_name $c}]
        if {![llength $clocks]} continue
        lassign [edge_arrival $clock] early late
        puts $out "register $group [lindex $clocks 0] [get_full_name $clock] $early $late"
        incr registers
    }
}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] ni $::memories} continue
    foreach pin [get_pins -quiet [list [get_full_name $inst]/clk [get_full_name $inst]/wclk [get_full_name $inst]/rclk]] {
        lassign [edge_arrival $pin] early late
        puts $out "register memory clk_core [get_full_name $pin] $early $late"
    }
}
close $out
puts "port arrivals: $registers port registers at $corner_name, written to $out_dir/port_arrivals_$corner_name.txt"
