# Reedsport-QOS scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 4_spares

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Keep the reset synchronizers plain, since no scan flop has an asynchronous clear
proc keep_plain {name} {
    global scan_keep_plain
    foreach pattern $scan_keep_plain {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Swap each plain flop for its scan twin of the same size and flavour, keeping name, place and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain flavour]} continue
    set name [$inst getName]
    if {[keep_plain $name]} continue
    if {![dict exists $scan_flop_map $plain]} {
        flow_fail "no scan twin listed for $master_name ($name)"
    }
    set twin [$db findMaster [dict get $scan_flop_map $plain]_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable_net
    # Feed SI from the flop's own output until the chains are stitched by location
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "scan: swapped $swapped flops"

# Fail on any plain flop left but the reset synchronizers
set plain 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {[keep_plain [$inst getName]]} {
        incr kept
        continue
    }
    if {$plain < 10} { puts "scan: [$inst getName] ($master_name) has no scan twin" }
    incr plain
}
if {$plain} {
    flow_fail "$plain flops left without scan"
}
puts "scan: $kept synchronizer flops stay plain"

# Check the stage
check_supplies
check_endpoints
save_stage 5_scan
