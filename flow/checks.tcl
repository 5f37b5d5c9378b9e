# Reedsport-QOS stage checks

# Stop the stage with a nonzero exit
proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read the constraints and treat any warning as an error
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(FLOW_SDC)]
    set warnings [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $messages]
    if {[llength $warnings]} {
        flow_fail "constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Fail on any endpoint that no constraint reaches
proc check_endpoints {} {
    tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints}
    if {![regexp {There (is|are) (\d+) unconstrained endpoint} $messages]} {
        puts "check: no unconstrained endpoint"
        return
    }

    # Pass over input ports that drive nothing, which the timer lists once port delays name a reference pin
    set block [ord::get_db_block]
    set open {}
    set unread 0
    foreach line [lrange [split $messages "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            incr unread
            continue
        }
        lappend open $name
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 20] "\n"]
        flow_fail "[llength $open] unconstrained endpoints"
    }
    puts "check: no unconstrained endpoint ($unread unread input ports)"
}

# Hold every macro inside the core, on the track grid, apart, and turned N or MY only
proc check_macros {} {
    global fp_macros
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set track [expr {round(0.048 * $dbu)}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "check: macro $name is turned [$inst getOrient]"
            incr faults
        }
        if {$yl % $track != 0} {
            puts "check: macro $name at y [expr {double($yl) / $dbu}] puts its pins off the M4 tracks"
            incr faults
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name oxl oyl oxh oyh
            if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
                puts "check: macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name $xl $yl $xh $yh]
    }
    if {[llength $boxes] != [llength $fp_macros]} {
        flow_fail "found [llength $boxes] macros, the floorplan places [llength $fp_macros]"
    }
    if {$faults} {
        flow_fail "$faults macro faults"
    }
    puts "check: [llength $boxes] macros legal"
}

# Connect supplies and fail on any supply pin left unconnected, and on a grid in pieces
proc check_supplies {{grid placed}} {
    global_connect
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
                incr open
            }
        }
    }
    if {$open} {
        flow_fail "$open supply pins unconnected"
    }
    if {$grid ne "none"} {
        # Leave the cells out of the grid check until they stand in rows
        set options [expr {$grid eq "floating" ? "-floorplanning" : ""}]
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net {*}$options} result]} {
                flow_fail "supply $net: $result"
            }
        }
    }
    puts "check: every supply pin connected"
}
