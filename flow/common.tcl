# Reedsport-QOS layout common setup

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set flow_out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, the cells of every flavour and the memories
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memories {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
proc read_views {{corners {}}} {
    global lef_dir lib_dir memories threshold_flavours corner
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $threshold_flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach memory $memories {
        if {$memory in $::memory_lef_copies} {
            read_lef $::flow_out/lef/$memory.lef
        } else {
            read_lef $lef_dir/$memory.lef
        }
    }

    # Load the slow corner alone, or each named corner with its own libraries
    if {![llength $corners]} {
        set corners [list "" $corner]
    } else {
        define_corners {*}[dict keys $corners]
    }
    dict for {name library_corner} $corners {
        set option [expr {$name eq "" ? {} : [list -corner $name]}]
        foreach flavour $threshold_flavours {
            set vt [dict get {L LVT R RVT SL SLVT} $flavour]
            foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*]] {
                read_liberty {*}$option $library
            }
        }
        foreach memory $memories {
            read_liberty {*}$option $lib_dir/$memory.lib
        }
    }
}

# Set the wire values, with M8 and M9 from the extraction rules because the platform leaves them at zero
proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}

# Open the database of the stage before, or the netlist for the first stage, and the floorplan's figures
proc open_stage {previous {corners {}} {tree_built 0}} {
    global flow_out
    uplevel #0 [list source $flow_out/plan.tcl]
    read_views $corners
    if {$previous eq ""} {
        read_verilog $::env(FLOW_NETLIST)
        link_design reedsport_qos
    } else {
        read_db $flow_out/$previous.odb
    }
    set_wire_values

    # Behind a built tree, let port budgets count from the registers' mean clock arrival
    if {$tree_built} {
        set ::clock_tree_built 1
        estimate_parasitics -placement
    }
    read_constraints
    set_dont_use $::dont_use_cells
}

# Save the database and its DEF
proc save_stage {name} {
    global flow_out
    write_db $flow_out/$name.odb
    write_def $flow_out/$name.def
    write_verilog $flow_out/$name.v
    puts "stage $name: saved $flow_out/$name.odb"
}

# Write the clock arrival at every port register and memory clock pin, at each corner
proc write_clock_arrivals {file} {
    set input_names [lmap port [all_inputs -no_clocks] {get_name $port}]
    set output_names [lmap port [all_outputs] {get_name $port}]

    # Leave out scan and reset ports, whose paths the functional mode does not time
    set inputs [get_ports [lsearch -all -inline -not -regexp $input_names {^(scan_|rst_)}]]
    set outputs [get_ports [lsearch -all -inline -not -regexp $output_names {^scan_}]]
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] in $::memories} continue
        dict set registers [get_full_name $inst] port
    }
    foreach inst [get_cells -quiet *] {
        if {[get_property $inst ref_name] in $::memories} {
            dict set registers [get_full_name $inst] memory
        }
    }
    set channel [open $file w]
    puts $channel "# clock arrivals at port registers and memories, written by the layout flow"
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        dict for {name kind} $registers {
            foreach pin [get_pins -quiet [list $name/CLK $name/clk $name/wclk $name/rclk]] {
                with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
                puts $channel "pin [get_full_name $pin] kind $kind scene $scene"
                puts $channel $text
            }
        }
    }
    close $channel
}

# Repair hold at the ends that miss the margin, with the delay cells that the other repairs leave alone
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use [get_lib_cells $::hold_delay_cells]
}
