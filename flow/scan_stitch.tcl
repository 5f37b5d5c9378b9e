# Reedsport-QOS scan chain stitching

source [file join [file dirname [info script]] common.tcl]
open_stage 8_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

# Follow a clock net back through buffers and clock gates to the port that drives it
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

# Collect the scan flops by clock, with each synchronizer's two stages as one unit
set units [dict create clk_core {} clk_reg {}]
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(.*sync)\.sync_q} $name -> prefix]} {
        dict set second_stage $prefix $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {sync\.sync_q} $name]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $units $source]} {
        flow_fail "scan flop $name is clocked from '$source', not from a clock port"
    }
    set members [list $inst]
    if {[regexp {^(.*sync)\.meta_q} $name -> prefix]} {
        if {![dict exists $second_stage $prefix]} {
            flow_fail "synchronizer $prefix has no second stage"
        }
        lappend members [dict get $second_stage $prefix]
    }
    lassign [$inst getLocation] x y
    dict lappend units $source [list $x $y $members]
}

# Order the units in a serpentine of bands four rows high, so that each step is short
proc serpentine {unit_list} {
    global row_height
    set band [expr {4 * $row_height}]
    set keyed {}
    foreach unit $unit_list {
        lassign $unit x y
        set stripe [expr {$y / $band}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Cut the core clock serpentine into 16 chains of nearly equal flop counts
set core_units [serpentine [dict get $units clk_core]]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set core_chains 16
set chains {}
set current {}
set count 0
set chain 0
foreach unit $core_units {
    set members [lindex $unit 2]
    set limit [expr {round(double($core_flops) * ($chain + 1) / $core_chains)}]
    if {$chain < $core_chains - 1 && $count + [llength $members] > $limit && [llength $current]} {
        lappend chains $current
        set current {}
        incr chain
    }
    lappend current {*}$members
    incr count [llength $members]
}
lappend chains $current
lappend chains [concat {*}[lmap unit [serpentine [dict get $units clk_reg]] {lindex $unit 2}]]
if {[llength $chains] != 17} {
    flow_fail "built [llength $chains] chains, expected 17"
}

# Find the port pins and their positions
proc port_point {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set box [$bterm getBBox]
    return [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Stitch each chain from its scan_in buffer through QN to SI, ending on the scan_out buffer
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
set stitched {}
set unused_ties {}
for {set index 0} {$index < 17} {incr index} {
    set flops [lindex $chains $index]
    lassign [port_point "scan_in\[$index\]"] in_bterm in_x in_y
    lassign [port_point "scan_out\[$index\]"] out_bterm out_x out_y

    # Run the chain in the direction that keeps both ends nearer their pins, synchronizer pairs kept in order
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set forward [expr {[distance $first $in_x $in_y] + [distance $last $out_x $out_y]}]
    set backward [expr {[distance $last $in_x $in_y] + [distance $first $out_x $out_y]}]
    if {$backward < $forward} {
        set reversed {}
        set position [expr {[llength $flops] - 1}]
        while {$position >= 0} {
            set inst [lindex $flops $position]
            if {[regexp {sync\.sync_q} [$inst getName]] && $position > 0} {
                lappend reversed [lindex $flops [expr {$position - 1}]] $inst
                incr position -2
            } else {
                lappend reversed $inst
                incr position -1
            }
        }
        set flops $reversed
    }
    if {[regexp {sync\.meta_q} [[lindex $flops end] getName]]} {
        flow_fail "chain $index ends on a synchronizer's first stage"
    }

    # Buffer the scan input at its pin, or take the port buffer that is already there
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_bterm connect $in_net
    }
    set buffer ""
    foreach iterm [$in_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        $buffer setLocation $in_x $in_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $in_net
    }
    set previous [[$buffer findITerm Y] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $previous
    }

    # Chain the flops, each SI from the QN before it
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Move the scan output buffer from its tie onto the last flop
    set out_net [$out_bterm getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq ""} {
        flow_fail "scan_out\[$index\] has no driver"
    }
    set out_input [$out_buffer findITerm A]
    set tie_net [$out_input getNet]
    $out_input disconnect
    $out_input connect $previous
    if {$tie_net ne "NULL"} {
        lappend unused_ties $tie_net
    }
    lappend lengths [llength $flops]
    lappend stitched $flops
    puts "scan: chain $index, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Remove the tie cells that only the scan outputs used
foreach net [lsort -unique $unused_ties] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
        puts "scan: removed the tie that held the scan outputs low"
    }
}

# Hold the core chains to a 10% balance
set core_lengths [lrange $lengths 0 15]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "scan: core chains $shortest to $longest flops, register chain [lindex $lengths 16] flops, $core_flops core flops"
if {$longest > 1.1 * $shortest} {
    flow_fail "core chains unbalanced, $shortest to $longest flops"
}

# Record the chains for the shift simulation
set record [open $flow_out/scan_chains.txt w]
puts $record "# generated by flow/scan_stitch.tcl: chain index, position, flop"
for {set index 0} {$index < 17} {incr index} {
    set position 0
    foreach inst [lindex $stitched $index] {
        puts $record "$index $position [$inst getName]"
        incr position
    }
}
close $record

# Legalize the new input buffers
detailed_placement
check_placement -verbose

# Check the stage
check_macros
check_supplies
check_endpoints
save_stage 9_scan_stitch
