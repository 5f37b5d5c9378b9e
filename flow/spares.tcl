# Reedsport-QOS spare cells

source [file join [file dirname [info script]] common.tcl]
open_stage 3_taps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the clusters so that spares stay above the share after the tree and repair add cells
set instances [llength [$block getInsts]]
set clusters [concat [lmap point $fp_spare_clusters {concat grid $point}] $fp_spare_reserved]
set needed [expr {int(ceil($spare_fraction * $instances / (1.0 - $spare_fraction)))}]
set per_cluster [expr {max(16, int(ceil(double($needed) / [llength $clusters])))}]
set gates {NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 INVx1 BUFx4 AO22x1 OA22x2 NAND3x1 NOR3x1 INVx2 BUFx2}
puts "spares: $instances instances, [llength $clusters] clusters of $per_cluster cells"

# Find the free sites of every row, around the taps already placed
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_site [$row getSite]
    dict set free [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row_site getWidth] [$row_site getHeight]]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a cell at the free place nearest to the point, in the nearest rows first
proc site_near {x y width} {
    global free taken dbu
    set rows [lsort -real -index 0 [lmap {name row} $free {
        lassign $row xl yl xh orient site height
        list [expr {abs($yl + $height / 2 - $y)}] $name
    }]]
    foreach candidate [lrange $rows 0 7] {
        lassign [dict get $free [lindex $candidate 1]] xl yl xh orient site
        set busy [expr {[dict exists $taken $yl] ? [dict get $taken $yl] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$xl + ((($x - $xl) / $site) + $sign * $step) * $site}]
                set right [expr {$left + $width}]
                if {$left < $xl || $right > $xh} continue
                set clear 1
                foreach interval $busy {
                    if {$left < [lindex $interval 1] && [lindex $interval 0] < $right} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    dict lappend taken $yl [list $left $right]
                    return [list $left $yl $orient]
                }
            }
        }
    }
    flow_fail "no free place for a spare cell near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# Build each cluster: two scan flops, ties and gates, inputs tied low
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set made 0
foreach cluster $clusters {
    lassign $cluster kind x y
    set prefix [expr {$kind eq "grid" ? "spare_c$made" : "spare_$kind"}]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set cells [list {tie_low TIELOx1} {tie_high TIEHIx1} {flop0 SDFHx1} {flop1 SDFHx1}]
    for {set index 0} {[llength $cells] < $per_cluster} {incr index} {
        set gate [lindex $gates [expr {$index % [llength $gates]}]]
        lappend cells [list "[string tolower $gate]_$index" $gate]
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach cell $cells {
        lassign $cell suffix master_name
        set master [$db findMaster ${master_name}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        lassign [site_near $x $y [$master getWidth]] left bottom orient
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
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
puts "spares: [expr {$made * $per_cluster}] spare cells in $made clusters"

# Check the stage
check_supplies
check_endpoints
save_stage 4_spares
