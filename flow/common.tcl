# Reedsport-QOS layout common setup

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set flow_out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, the cells of every flavour and the memories
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set memories {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
proc read_views {} {
    global lef_dir lib_dir memories threshold_flavours corner
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $threshold_flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach memory $memories {
        read_lef $lef_dir/$memory.lef
    }
    foreach flavour $threshold_flavours {
        set vt [dict get {L LVT R RVT SL SLVT} $flavour]
        foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    foreach memory $memories {
        read_liberty $lib_dir/$memory.lib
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
proc open_stage {previous} {
    global flow_out
    uplevel #0 [list source $flow_out/plan.tcl]
    read_views
    if {$previous eq ""} {
        read_verilog $::env(FLOW_NETLIST)
        link_design reedsport_qos
    } else {
        read_db $flow_out/$previous.odb
    }
    set_wire_values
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
