# Reedsport-QOS B0 metal change

source [file join [file dirname [info script]] common.tcl]

# Open the routed A0 layout, timed at both corners
set eco_out $flow_out
set flow_out $::env(ECO_BASE)
open_stage final $repair_corners 1
set flow_out $eco_out
set_propagated_clock [all_clocks]
file mkdir $flow_out/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# Record every cell, so that the end can show that none was added, moved or resized
proc cell_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}
set cells_before [cell_record]

# Find the instance of a register by its RTL name, which synthesis keeps ahead of a cell suffix
# and the database holds with its brackets escaped
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] -> rtl_name]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        flow_fail "no register $name in the layout"
    }
    return [dict get $::registers $name]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    flow_fail "[$inst getName] drives no net"
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect the free spare cells by type. A spare is free while every input is on its cluster's tie net.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(?:c\d+|admit|regs))_} [$inst getName] -> cluster]} continue
    set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    if {$type in {TIELOx1 TIEHIx1}} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $type [list $inst $cluster]
    }
}
puts "eco: [llength [concat {*}[dict values $spares]]] free spare cells"

# Take the free spare of a type nearest a point, and note what it does
set used {}
proc take_spare {type point function} {
    global spares used
    set best ""
    set best_distance 0
    foreach entry [dict get $spares $type] {
        set gap [distance [centre [lindex $entry 0]] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $entry
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        flow_fail "no free $type spare left for $function"
    }
    dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $best]
    lassign $best inst cluster
    lappend used [list [$inst getName] [[$inst getMaster] getName] $cluster $function [micron $best_distance]]
    return $inst
}

# Move pins between nets and keep every net that changed for rerouting.
# Spares and their tie nets are dont_touch, so the mark is lifted for the move and put back.
set touched {}
proc connect_pin {inst pin net} {
    global touched
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    $inst setDoNotTouch $held
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
    return $net
}

# Wire a spare gate: inputs from nets, output onto a new net
proc spare_gate {type point function output inputs} {
    set inst [take_spare $type $point $function]
    set net [new_net $output]
    connect_pin $inst Y $net
    set pins [expr {$type eq "AO21x1" ? {A1 A2 B} : {A B C}}]
    foreach pin $pins input $inputs {
        if {$input eq ""} break
        connect_pin $inst $pin $input
    }
    return $net
}

# Find the pins by which admission reads an entry's valid flag: those whose cone reaches a loss count
proc reaches_loss_count {iterm} {
    set queue [list [$iterm getInst]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[string match {u_admit.a[rw]_losses_q*} [string map {\\ {}} [$next getName]]]} {
                    return 1
                }
                if {[[$next getMaster] isSequential] || [$next isBlock]} continue
                lappend queue $next
            }
        }
    }
    return 0
}

# Locate the taps of each channel's two slice entries
set taps {}
set tap_points {}
foreach channel {ar aw} {
    for {set entry 0} {$entry < 2} {incr entry} {
        set valid [register "u_noc_slave.u_${channel}_slice.entry_valid_q\[$entry\]"]
        set valid_net [output_net $valid]
        # The register gives the not-valid flag (QN). Where synthesis reads it through one inverter
        # that also feeds the slice's own state, admission's reads are that inverter's loads whose
        # cone reaches a loss count, and they take the valid flag; the slice keeps the inverter.
        set readers {}
        set valid_readers {}
        foreach iterm [$valid_net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
            if {![reaches_loss_count $iterm]} continue
            set inst [$iterm getInst]
            if {[string match INV* [[$inst getMaster] getName]]} {
                set admission {}
                set shared 0
                foreach load [[output_net $inst] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {![[[$load getInst] getMaster] isSequential] && [reaches_loss_count $load]} {
                        lappend admission $load
                    } else {
                        set shared 1
                    }
                }
                if {$shared} {
                    lappend valid_readers {*}$admission
                    continue
                }
            }
            lappend readers $iterm
        }
        if {![llength $readers] && ![llength $valid_readers]} {
            flow_fail "no admission reader of [$valid getName]"
        }
        set urgency {}
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend urgency [output_net [register "u_noc_slave.${channel}_entry_urgency_q\[$entry\]\[$bit\]"]]
        }
        dict set taps $channel$entry [list $valid_net $readers $valid_readers $urgency]
        foreach iterm $readers {
            lappend tap_points [centre [$iterm getInst]]
            puts "eco: $channel entry $entry not-valid flag [$valid_net getName] read by [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach iterm $valid_readers {
            lappend tap_points [centre [$iterm getInst]]
            puts "eco: $channel entry $entry valid flag, the inverse of [$valid_net getName], read by [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set admit_point [list [expr {round([::tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 0}]] / double([llength $tap_points]))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap point $tap_points {lindex $point 1}]] / double([llength $tap_points]))}]]
puts "eco: admission readers centred at [micron [lindex $admit_point 0]] [micron [lindex $admit_point 1]] um"

# Take a spare flop and check that its leaf hangs from clk_core through buffers alone
proc core_flop {point function} {
    set flop [take_spare SDFHx1 $point $function]
    set clock_net [[$flop findITerm CLK] getNet]
    while {![llength [$clock_net getBTerms]]} {
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            flow_fail "spare flop [$flop getName] is not clocked from a clk_core buffer tree"
        }
        set clock_net [[[$driver getInst] findITerm A] getNet]
    }
    if {[[lindex [$clock_net getBTerms] 0] getName] ne "clk_core"} {
        flow_fail "spare flop [$flop getName] is not clocked from clk_core"
    }
    return $flop
}

# Pressure flop beside admission
set pressure_flop [core_flop $admit_point "pressure register"]
set pressure_low [output_net $pressure_flop]
set flop_point [centre $pressure_flop]

# Buffer the pin north along the spare clusters, one buffer every pitch within a small detour
set buffer_pitch [expr {40 * $dbu}]
set buffer_detour [expr {12 * $dbu}]
set pin_box [[lindex [[$block findBTerm sch_pressure] getBPins] 0] getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set direct [distance $pin_point $flop_point]
set candidates {}
foreach entry [dict get $spares BUFx4] {
    set point [centre [lindex $entry 0]]
    if {[distance $pin_point $point] + [distance $point $flop_point] - $direct <= $buffer_detour} {
        lappend candidates [list [distance $pin_point $point] $point]
    }
}
set stops {}
set last $pin_point
foreach candidate [lsort -integer -index 0 $candidates] {
    set point [lindex $candidate 1]
    if {[distance $last $point] >= $buffer_pitch && [distance $point $flop_point] >= $buffer_pitch / 2} {
        lappend stops $point
        set last $point
    }
}
set pressure_net [[$block findBTerm sch_pressure] getNet]
dict set touched [$pressure_net getName] 1
set stage 0
foreach point $stops {
    set pressure_net [spare_gate BUFx4 $point "pressure buffer $stage" b0_sch_pressure_$stage [list $pressure_net]]
    incr stage
}
connect_pin $pressure_flop D $pressure_net
puts "eco: sch_pressure reaches [$pressure_flop getName] through $stage buffers, [micron $direct] um apart"

# Gate each entry's valid flag as admission reads it, ahead of the head select.
# The flop holds the complement of pressure and of each urgency bit (QN), so a NAND2 pair
# and a NOR3 give pressure with urgency 0. An OR2 adds it to the entry's not-valid flag for the
# readers of that flag, and a NOR2 of the same two gives the gated valid flag for readers of the
# inverse.
foreach key [lsort [dict keys $taps]] {
    lassign [dict get $taps $key] valid_net readers valid_readers urgency
    set point [centre [[lindex [concat $readers $valid_readers] 0] getInst]]
    set low [spare_gate NAND2x1 $point "$key urgency bits 0 and 1" b0_${key}_urgency_low [lrange $urgency 0 1]]
    set high [spare_gate NAND2x1 $point "$key urgency bits 2 and 3" b0_${key}_urgency_high [lrange $urgency 2 3]]
    set blocked [spare_gate NOR3x1 $point "$key held by pressure" b0_${key}_blocked [list $low $high $pressure_low]]
    if {[llength $readers]} {
        set gated [spare_gate OR2x2 $point "$key valid flag gate" b0_${key}_valid_gated [list $valid_net $blocked]]
        foreach iterm $readers {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
        }
    }
    if {[llength $valid_readers]} {
        set gated [spare_gate NOR2x1 $point "$key valid flag gate, inverse" b0_${key}_valid_gated_inverse [list $valid_net $blocked]]
        foreach iterm $valid_readers {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
        }
    }
}

# Evaluate a net from the values of ports and register outputs, through the cells' functions
proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    foreach bterm [$net getBTerms] {
        if {![dict exists $values [$bterm getName]]} {
            error "port [$bterm getName] has no value"
        }
        return [dict get $values [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            error "register [$inst getName] has no value"
        }
        set library_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] \
            -filter "name == [[$iterm getMTerm] getName]"]
        set map {}
        foreach input [lsort -decreasing -command {apply {{a b} {expr {[string length [[$a getMTerm] getName]] - [string length [[$b getMTerm] getName]]}}}} [$inst getITerms]] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lappend map [[$input getMTerm] getName] [net_value [$input getNet] $values]
        }
        set function [string map {* " && " + " || "} [get_property $library_pin function]]
        return [expr "([string map $map $function]) ? 1 : 0"]
    }
    error "net $name has no driver"
}

# Find the core reset net: the output of the synchronizer's select, equal to !rst_core_n in scan
# mode and to the complement of the last flop in functional mode
set reset_flop [register u_core_reset_sync.u_assert_sync.sync_q]
set reset_flop_out [output_net $reset_flop]
set core_reset ""
set queue [list $reset_flop_out]
for {set step 0} {$step < 3 && $core_reset eq ""} {incr step} {
    set next {}
    foreach net $queue {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
            set candidate [output_net $inst]
            lappend next $candidate
            set match 1
            foreach {scan_mode reset_pin timed} {0 0 0 0 0 1 0 1 0 0 1 1 1 0 0 1 0 1 1 1 0 1 1 1} {
                set values [dict create scan_mode $scan_mode rst_core_n $reset_pin [$reset_flop_out getName] [expr {!$timed}]]
                if {[catch {net_value $candidate $values} value] || $value != ($scan_mode ? !$reset_pin : !$timed)} {
                    set match 0
                    break
                }
            }
            if {$match} {
                set core_reset $candidate
                set reset_driver $inst
                break
            }
        }
        if {$core_reset ne ""} break
    }
    set queue $next
}
if {$core_reset eq ""} {
    flow_fail "no net carries the core reset after [$reset_flop getName]"
}
puts "eco: core reset on net [$core_reset getName] from [$reset_driver getName]"

# Sticky saturation bit beside the status register. Its flop has no reset, so the core reset
# clears it, through a spare buffer beside the reset's driver so that the root keeps its load.
set saturated [output_net [register u_regulation.u_loop_filter.integrator_saturated_q]]
set status_flop [register u_regulation.u_regs.status_read_q]
set status_next [[$status_flop findITerm D] getNet]
set bit_flop [register "u_regulation.u_regs.read_data\[16\]"]
set bit_next [[$bit_flop findITerm D] getNet]
set status_point [centre $status_flop]
set sticky_flop [core_flop $status_point "sticky saturation register"]
set sticky_low [output_net $sticky_flop]
set core_reset [spare_gate BUFx4 [centre $reset_driver] "core reset to the sticky bit" b0_sticky_reset [list $core_reset]]

# Set on saturation, clear in the access cycle of a STATUS read, and clear in reset. The read's
# strobe is the D net of status_read_q, so a saturation in the access cycle wins over the clear.
set released [spare_gate OR2x2 $status_point "sticky bit released" b0_sticky_released [list $sticky_low $status_next]]
set quiet [spare_gate AND2x2 $status_point "no saturation and sticky bit released" b0_sticky_quiet [list $saturated $released]]
set sticky_next [spare_gate NOR2x1 $status_point "sticky bit next state" b0_sticky_next [list $core_reset $quiet]]
connect_pin $sticky_flop D $sticky_next

# Return the bit in STATUS bit 16, which A0 reads as 0
set sticky [spare_gate INVx1 $status_point "sticky bit" b0_sticky [list $sticky_low]]
set bit_sticky [spare_gate AO21x1 [centre $bit_flop] "STATUS bit 16 with the sticky bit" b0_status_bit16 [list $status_next $sticky $bit_next]]
connect_pin $bit_flop D $bit_sticky
puts "eco: sticky saturation bit in [$sticky_flop getName]"

# Write the list of spares taken
set channel [open $flow_out/spares_used.txt w]
puts $channel "# spare cells taken by the B0 change, written by flow/eco_b0.tcl"
puts $channel [format "%-28s %-22s %-13s %-9s %s" instance cell cluster distance function]
foreach entry $used {
    lassign $entry name master cluster function gap
    puts $channel [format "%-28s %-22s %-13s %-9s %s" $name $master $cluster "$gap um" $function]
}
close $channel
puts "eco: [llength $used] spare cells taken, listed in $flow_out/spares_used.txt"

# Drop the old wires of every changed net, which the next step routes again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"

# List the changed nets, which B0's frozen table names as its exceptions
set channel [open $flow_out/changed_nets.txt w]
puts $channel "# nets that the B0 change reconnects, written by flow/eco_b0.tcl"
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

# Hold the change to connections alone
set cells_after [cell_record]
set changed 0
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
        puts "eco: cell $name was changed"
        incr changed
    }
}
incr changed [expr {[dict size $cells_after] - [dict size $cells_before]}]
if {$changed} {
    flow_fail "$changed cells added, moved or resized"
}
puts "eco: no cell added, moved or resized"
write_def $flow_out/reconnected.def
puts "stage eco_b0: saved $flow_out/reconnected.def"
