# Reedsport-QOS spare cells

source [file join [file dirname [info script]] common.tcl]
open_stage 3_taps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the clusters so that spares stay above the share after the tree and repair add cells, and keep each cluster's mix
set instances [llength [$block getInsts]]
set clusters [lmap point $fp_spare_clusters {concat grid $point}]
lappend clusters [concat admit $spare_admit_site] [concat regs $spare_regs_site]
set needed [expr {int(ceil($spare_fraction * $instances / (1.0 - $spare_fraction)))}]
set per_cluster [expr {max($spare_cluster_cells, int(ceil(double($needed) / [llength $clusters])))}]
set gates {NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 INVx1 BUFx4 AO22x1 OA22x2 NAND3x1 NOR3x1 INVx2 BUFx2}
puts "spares: $instances instances, [llength $clusters] clusters of $per_cluster cells"

# Collect the rows from the bottom up, with the taps and blockages that already take sites in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set busy {}
foreach row $rows {
    lassign $row bottom left right top
    set key "$bottom $left"
    dict set busy $key {}
    foreach box $obstacles {
        lassign $box xl yl xh yh
        if {$yh <= $bottom || $yl >= $top || $xh <= $left || $xl >= $right} continue
        dict lappend busy $key [list $xl $xh]
    }
    dict set busy $key [lsort -integer -index 0 [dict get $busy $key]]
}

# Pair each row with the row that abuts it from above over the same span
set pairs {}
foreach lower $rows {
    lassign $lower bottom left right top
    foreach upper $rows {
        lassign $upper upper_bottom upper_left upper_right
        if {$upper_bottom != $top} continue
        set shared_left [expr {max($left, $upper_left)}]
        set shared_right [expr {min($right, $upper_right)}]
        if {$shared_right - $shared_left <= 0} continue
        lappend pairs [list $lower $upper $shared_left $shared_right]
    }
}

# Pack cells left to right from a start site, stepping over taken sites; return the places or nothing
proc pack_row {row start limit widths} {
    global busy
    lassign $row bottom left right top orient site
    set taken [dict get $busy "$bottom $left"]
    set position $start
    set places {}
    foreach width $widths {
        foreach interval $taken {
            lassign $interval xl xh
            if {$xh <= $position || $xl >= $position + $width} continue
            set position [expr {$left + (($xh - $left + $site - 1) / $site) * $site}]
        }
        if {$position + $width > $limit} {
            return {}
        }
        lappend places [list $position $bottom $orient]
        incr position $width
    }
    return $places
}

# Mark the sites that a cluster takes
proc take_sites {row places widths} {
    global busy
    lassign $row bottom left
    set key "$bottom $left"
    foreach place $places width $widths {
        dict lappend busy $key [list [lindex $place 0] [expr {[lindex $place 0] + $width}]]
    }
    dict set busy $key [lsort -integer -index 0 [dict get $busy $key]]
}

# Place a cluster in two abutting rows, nearest the point first, within its width and a little room for taps
proc place_cluster {x y lower_widths upper_widths} {
    global pairs dbu spare_cluster_slack spare_cluster_width
    set span [expr {max([tcl::mathop::+ {*}$lower_widths], [tcl::mathop::+ {*}$upper_widths])}]
    set slack [expr {round($spare_cluster_slack * $dbu)}]
    if {$span + $slack > round($spare_cluster_width * $dbu)} {
        flow_fail "a spare cluster needs [expr {double($span + $slack) / $dbu}] um, wider than the floorplan allows"
    }
    set candidates {}
    foreach pair $pairs {
        lassign $pair lower upper left right
        set site [lindex $lower 5]
        set distance_y [expr {abs([lindex $lower 3] - $y)}]
        if {$distance_y > 5 * $dbu || $right - $left < $span} continue
        set start [expr {$left + max(0, min($right - $span - $left, $x - $span / 2 - $left)) / $site * $site}]
        for {set step 0} {$step < 300} {incr step} {
            foreach sign {1 -1} {
                set shifted [expr {$start + $sign * $step * $site}]
                if {$shifted < $left || $shifted + $span > $right} continue
                lappend candidates [list [expr {$distance_y + abs($shifted + $span / 2 - $x)}] $shifted $pair]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - start pair
        lassign $pair lower upper left right
        set limit [expr {min($right, $start + $span + $slack)}]
        set lower_places [pack_row $lower $start $limit $lower_widths]
        if {![llength $lower_places]} continue
        set upper_places [pack_row $upper $start $limit $upper_widths]
        if {![llength $upper_places]} continue
        take_sites $lower $lower_places $lower_widths
        take_sites $upper $upper_places $upper_widths
        return [concat $lower_places $upper_places]
    }
    flow_fail "no room for a spare cluster near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# Build each cluster: two scan flops, ties and gates, inputs tied low
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set made 0
foreach cluster $clusters {
    lassign $cluster kind x y
    set prefix [expr {$kind eq "grid" ? "spare_c$made" : "spare_$kind"}]
    set cells [list {tie_low TIELOx1} {tie_high TIEHIx1} {flop0 SDFHx1} {flop1 SDFHx1}]
    for {set index 0} {[llength $cells] < $per_cluster} {incr index} {
        set gate [lindex $gates [expr {$index % [llength $gates]}]]
        lappend cells [list "[string tolower $gate]_$index" $gate]
    }

    # Share the cells out between the two rows, widest first, to even the row lengths
    set lower {}
    set upper {}
    set lower_width 0
    set upper_width 0
    set sized [lmap cell $cells {
        list {*}$cell [[$db findMaster [lindex $cell 1]_ASAP7_75t_R] getWidth]
    }]
    foreach cell [lsort -integer -decreasing -index 2 $sized] {
        if {$lower_width <= $upper_width} {
            lappend lower $cell
            incr lower_width [lindex $cell 2]
        } else {
            lappend upper $cell
            incr upper_width [lindex $cell 2]
        }
    }
    set ordered [concat $lower $upper]
    set places [place_cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        [lmap cell $lower {lindex $cell 2}] [lmap cell $upper {lindex $cell 2}]]

    set low [odb::dbNet_create $block ${prefix}_low]
    foreach cell $ordered place $places {
        lassign $cell suffix master_name
        lassign $place left bottom orient
        set master [$db findMaster ${master_name}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {$pin eq "L"} { $iterm connect $low }
                continue
            }
            switch -- $pin {
                CLK { $iterm connect $clock_net }
                SE  { $iterm connect $scan_enable_net }
                SI  {
                    # Feed SI from the flop's own output until the chains are stitched by location
                    set loop [odb::dbNet_create $block ${prefix}_${suffix}_loop]
                    $iterm connect $loop
                    [$inst findITerm QN] connect $loop
                }
                default { $iterm connect $low }
            }
        }
        if {$master_name ne "SDFHx1"} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr made
}
puts "spares: [expr {$made * $per_cluster}] spare cells in $made clusters, fixed in two rows each"

# Check the stage
check_supplies
check_endpoints
save_stage 4_spares
