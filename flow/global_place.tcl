# Reedsport-QOS global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan

# Spread the cells with timing and routing demand in view
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_placement -timing_driven -routability_driven -density $place_density

# Move each reserved spare cluster onto the register of the logic that B0 changes there that
# is nearest to all the others by wire, so that it stands beside that logic and in a free area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave out cells that global placement left over a memory, where the cluster cannot stand
set halo [expr {round($macro_halo * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc over_memory {x y} {
    foreach box $::memory_boxes {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            return 1
        }
    }
    return 0
}

foreach {kind pattern} [list admit $spare_admit_pattern regs $spare_regs_pattern] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst isBlock]} continue
        lassign [$inst getLocation] x y
        if {[over_memory $x $y]} continue
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    if {!$count} {
        flow_fail "no cell matches $pattern for the $kind spare cluster"
    }
    set best ""
    foreach x $xs y $ys {
        set total 0
        foreach other_x $xs other_y $ys {
            incr total [expr {abs($x - $other_x) + abs($y - $other_y)}]
        }
        if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total $x $y]
        }
    }
    lassign $best - centre_x centre_y
    foreach inst [$block getInsts] {
        if {![string match spare_${kind}_* [$inst getName]]} continue
        $inst setPlacementStatus PLACED
        $inst setLocation $centre_x $centre_y
    }
    puts "place: $kind spare cluster moved beside $count cells at [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]"
}

# Check the stage
check_macros
check_supplies floating
check_endpoints
save_stage 6_global_place
