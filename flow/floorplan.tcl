# Reedsport-QOS floorplan

source [file join [file dirname [info script]] common.tcl]
open_stage ""

# Make the die, the rows and the tracks
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the memories by master, the reorder buffers in master order
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$master eq "fakeram7_64x256"} {
        if {![regexp {\[(\d+)} $name -> index]} {
            flow_fail "reorder buffer $name carries no master index"
        }
    } else {
        set index 0
    }
    if {[dict exists $found $master $index]} {
        flow_fail "two $master instances for index $index"
    }
    dict set found $master $index $name
}

# Place each memory at its planned slot
foreach macro $fp_macros {
    lassign $macro role master index x y orient
    if {![dict exists $found $master $index]} {
        flow_fail "no $master instance for the $role slot $index"
    }
    set name [dict get $found $master $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $role $index $name at $x $y $orient"
}

# Cut the rows around the memories, dropping pieces too short for a tap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Block the gaps between the column pairs
foreach box $fp_blockages {
    create_blockage -region $box
}

# Place the pins of each edge in data flow order, spread evenly at a track multiple
proc place_edge {edge layer from to patterns} {
    global fp_die
    set ports {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            flow_fail "pin pattern $pattern matches no port"
        }
        lappend ports {*}$matched
    }
    set track 0.048
    set pitch [expr {floor(($to - $from) / [llength $ports] / $track) * $track}]
    if {$pitch < 2 * $track} {
        flow_fail "[llength $ports] pins do not fit on $edge from $from to $to"
    }
    set start [expr {$from + (($to - $from) - $pitch * [llength $ports]) / 2}]
    lassign $fp_die die_xl die_yl die_xh die_yh
    set position $start
    foreach port $ports {
        set along [expr {round(($position + $pitch / 2 - 0.012) / $track) * $track + 0.012}]
        switch $edge {
            north { set location [list $along $die_yh] }
            south { set location [list $along $die_yl] }
            west  { set location [list $die_xl $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts "floorplan: [llength $ports] pins on $edge from $from to $to at [format %.3f $pitch] um"
}

lassign $fp_die die_xl die_yl die_xh die_yh
set edge_from $pin_corner_keepout
set edge_to [expr {$die_xh - $pin_corner_keepout}]

# Put requests and write responses west, write data over the middle corridor, read data east
place_edge north $pin_layer_vertical $edge_from $edge_to {
    noc_aruser* noc_arid* noc_arlen* noc_arsize* noc_arburst* noc_araddr* noc_arvalid noc_arready
    noc_awuser* noc_awid* noc_awlen* noc_awsize* noc_awburst* noc_awaddr* noc_awvalid noc_awready
    noc_bvalid noc_bready noc_bid* noc_bresp*
    noc_wvalid noc_wready noc_wlast noc_wstrb* noc_wdata*
    noc_rdata* noc_rresp* noc_rlast noc_rid* noc_rvalid noc_rready
}

# Mirror the north edge so that each write data bit runs straight down
place_edge south $pin_layer_vertical $edge_from $edge_to {
    sch_arqos* sch_arid* sch_arlen* sch_arsize* sch_arburst* sch_araddr* sch_arvalid sch_arready
    sch_awqos* sch_awid* sch_awlen* sch_awsize* sch_awburst* sch_awaddr* sch_awvalid sch_awready
    sch_bvalid sch_bready sch_bid* sch_bresp* sch_pressure
    sch_wvalid sch_wready sch_wlast sch_wstrb* sch_wdata*
    sch_rdata* sch_rresp* sch_rlast sch_rid* sch_rvalid sch_rready
}

# Put scan low on the west edge, clocks and resets in the middle, the register port beside its region
place_edge west $pin_layer_horizontal $edge_from 48.0 {scan_out* scan_in* scan_mode scan_en}
place_edge west $pin_layer_horizontal 70.0 110.0 {rst_core_n clk_core frame_start* clk_reg rst_reg_n}
place_edge west $pin_layer_horizontal 125.0 [expr {$die_yh - $pin_corner_keepout}] {
    reg_rdata* reg_ack reg_wdata* reg_addr* reg_we reg_req
}

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Check the stage
check_macros
check_supplies none
check_endpoints
save_stage 1_floorplan
