# Reedsport-QOS clock trees and timing repair

source [file join [file dirname [info script]] common.tcl]
open_stage 9_scan_stitch $clock_tree_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_out/reports
file mkdir $reports

# Take the memories' clock pins off the clock net, so that the tree builder balances registers alone
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $memory_clocks] memory clock pins set aside"

# Price clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree for each clock, the regulator clock gates inside the core tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean arrival at the core registers
set core_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $memories} continue
    lappend core_arrivals [get_property $pin arrival_max_rise]
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set memory_target [expr {$core_mean - $memory_clock_lead}]
puts "clock: clk_core mean register arrival [format %.1f $core_mean] ps, memories aimed at [format %.1f $memory_target] ps"

# Whether a clock buffer's input comes through a clock gate, going up the tree
proc behind_clock_gate {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {![string match $::clock_buffer [[$driver getMaster] getName]]} {
            return 1
        }
        set inst $driver
    }
}

# List the core tree's buffers that no clock gate is ahead of, with their output arrival
set tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match $clock_buffer [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/Y]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    if {[behind_clock_gate $inst]} continue
    lassign [$inst getLocation] x y
    lappend tree_buffers [list $net [get_property $pin arrival_max_rise] $x $y]
}

# Try a tap buffer's input on the tree nets near the anchor, a place in database units, whose arrival
# fits the aim best, and keep the one that measures closest, which may be the net it is on. The tap moves
# beside the tree net's driver for each try, so that the tree net sees its input pin alone and the tap
# drives the long wire.
proc hang_on_tree {input aim measure reach anchor} {
    global tree_buffers clock_hang_trials dbu
    set inst [$input getInst]
    set driver [lindex [get_pins -of_objects [get_nets [[$input getNet] getName]] -filter "direction == output"] 0]
    set late [expr {[eval $measure] - [get_property $driver arrival_max_rise]}]
    lassign $anchor px py
    lassign [$inst getLocation] ix iy
    set now [expr {double(abs($ix - $px) + abs($iy - $py)) / $dbu}]
    set ranked {}
    foreach buffer $tree_buffers {
        lassign $buffer net arrival x y
        set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
        if {$distance > $reach} continue
        set expected [expr {$arrival + $late + $::clock_wire_delay * ($distance - $now)}]
        lappend ranked [list [expr {abs($expected - $aim) + 0.2 * $distance}] $net $x $y]
    }
    if {![llength $ranked]} {
        flow_fail "no clk_core tree net within $reach um of [$inst getName]"
    }
    set best [list [expr {abs([eval $measure] - $aim)}] [$input getNet] $ix $iy]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_hang_trials - 1}]] {
        lassign $candidate - net x y
        $input disconnect
        $input connect $net
        $inst setLocation $x $y
        estimate_parasitics -placement
        set error [expr {abs([eval $measure] - $aim)}]
        if {$error < [lindex $best 0]} {
            set best [list $error $net {*}[$inst getLocation]]
        }
    }
    lassign $best - net x y
    $input disconnect
    $input connect $net
    $inst setLocation $x $y
    estimate_parasitics -placement
}
proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Give each memory clock pin a buffer of its own beside it, fed by a strong tap buffer that sits beside a
# tree net's driver, the nearest for a start. The tree net then sees one input pin, and the tap drives
# the wire to the memory, so that the memories' wires do not slow the register tree.
set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set memory_tap_master [[ord::get_db] findMaster $memory_clock_tap]
set memory_buffers {}
set index 0
foreach entry $memory_clocks {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] - px py
    lassign [lindex [lsort -real -index 0 [lmap tree_buffer $tree_buffers {
        lassign $tree_buffer tree_net - x y
        list [expr {abs($x - $px) + abs($y - $py)}] $tree_net $x $y
    }]] 0] - nearest x y
    set buffer [odb::dbInst_create $block $memory_buffer_master "memory_clock_buffer_$index"]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # The tap's net takes a name of its own: the netlist shares one name space between cells and nets
    set tap [odb::dbInst_create $block $memory_tap_master "memory_clock_tap_$index"]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block "memory_tap_$index"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$tap findITerm A] connect $nearest
    lappend memory_buffers [list [$tap findITerm A] $iterm [list $px $py]]
    incr index
}
estimate_parasitics -placement

# Hang each memory's tap where the memory's measured arrival comes out the planned lead ahead of the
# mean, twice over. A memory still further than the tolerance from its aim tries the tree nets within
# a wider reach.
foreach round {1 2} {
    foreach entry $memory_buffers {
        lassign $entry input iterm anchor
        hang_on_tree $input $memory_target [list pin_arrival $iterm] $memory_clock_reach $anchor
    }
}
foreach entry $memory_buffers {
    lassign $entry input iterm anchor
    if {abs([pin_arrival $iterm] - $memory_target) <= $memory_clock_tolerance} continue
    hang_on_tree $input $memory_target [list pin_arrival $iterm] $memory_clock_far_reach $anchor
}
# Trim each memory's arrival with the drive strength of its tap and of its own buffer
foreach entry $memory_buffers {
    lassign $entry input iterm
    set tap [get_full_name [get_cells [[$input getInst] getName]]]
    set buffer [get_full_name [get_cells [string map {_tap_ _buffer_} [[$input getInst] getName]]]]
    set best [list [expr {abs([pin_arrival $iterm] - $memory_target)}] [get_property [get_cells $tap] ref_name] \
        [get_property [get_cells $buffer] ref_name]]
    foreach tap_master $memory_clock_tap_sizes {
        replace_cell [get_cells $tap] $tap_master
        foreach buffer_master $memory_clock_buffer_sizes {
            replace_cell [get_cells $buffer] $buffer_master
            set error [expr {abs([pin_arrival $iterm] - $memory_target)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $tap_master $buffer_master]
            }
        }
    }
    replace_cell [get_cells $tap] [lindex $best 1]
    replace_cell [get_cells $buffer] [lindex $best 2]
}
foreach entry $memory_buffers {
    lassign $entry input iterm
    puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$input getNet] getName],\
        [format %.1f [expr {$core_mean - [pin_arrival $iterm]}]] ps ahead of the mean"
}

# Read the constraints again, now that port budgets can count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $reports/10_clock_latency_tree.txt

# Make an input port's buffer a delay cell where the port's paths miss the hold margin and keep setup to
# spare. One cell at the port, ahead of the fan-out, then serves what hold repair would put at each load.
proc port_buffers_for_hold {margin reserve cells} {
    unset_dont_use [get_lib_cells $cells]
    set swapped 0
    set missed 0
    foreach port [all_inputs -no_clocks] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[llength $loads] != 1} continue
        set inst [get_property [lindex $loads 0] instance]
        set original [get_property $inst ref_name]
        if {![string match BUF* $original]} continue
        set output [get_pins [get_full_name $inst]/Y]
        if {[get_property $output slack_min] >= $margin} continue
        incr missed
        set kept $original
        foreach cell $cells {
            replace_cell $inst $cell
            if {[get_property $output slack_max] < $reserve} break
            set kept $cell
            if {[get_property $output slack_min] >= $margin} break
        }
        if {$kept ne [get_property $inst ref_name]} {
            replace_cell $inst $kept
        }
        if {$kept ne $original} {
            incr swapped
        }
    }
    set_dont_use [get_lib_cells $cells]
    puts "hold: $missed input port buffers below the margin, $swapped of them made delay cells"
}

# Repair limits, then setup, then hold at both corners: first at the input ports' own buffers, then at
# the loads
repair_design
repair_timing -setup -setup_margin $setup_margin_tree
port_buffers_for_hold $port_hold_margin $port_hold_setup_reserve $port_hold_cells
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the clock arrivals that the skew script reads
report_worst_slack -max > $reports/10_worst_slack.txt
report_worst_slack -min >> $reports/10_worst_slack.txt
report_tns > $reports/10_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/10_setup_paths.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/10_hold_paths.txt
report_clock_latency > $reports/10_clock_latency.txt
report_design_area > $reports/10_area.txt
write_clock_arrivals $reports/10_clock_arrivals.txt
puts "timing: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Check the stage
check_macros
check_supplies
check_endpoints
save_stage 10_clock_tree
