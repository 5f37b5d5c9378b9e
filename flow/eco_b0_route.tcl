# Reedsport-QOS B0 routing of the changed nets

source [file join [file dirname [info script]] common.tcl]

# Read the views of the A0 layout, then the reconnected layout from its DEF
set eco_out $flow_out
set flow_out $::env(ECO_BASE)
uplevel #0 [list source $flow_out/plan.tcl]
read_views
set flow_out $eco_out
read_def $flow_out/reconnected.def
set block [ord::get_db_block]

# Read the nets that the change reconnects
set changed {}
set channel [open $flow_out/changed_nets.txt]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match {#*} $name]} continue
    if {[$block findNet $name] eq "NULL"} {
        flow_fail "changed net $name is not in the layout"
    }
    dict set changed $name 1
}
close $channel

# Hold every other net as it is. The router rips up and reroutes regular nets near a new wire,
# clock nets included, but routes no special net, so each held net becomes a special net whose
# shapes are special wires.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
set held_clock 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
    if {[$net getSigType] eq "CLOCK"} {
        incr held_clock
    }
}
puts "eco: $held nets held ($held_clock clock nets) with $held_shapes shapes, [dict size $changed] nets to route"

# Route the changed nets on the layers of A0's routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
file mkdir $flow_out/reports
global_route -congestion_report_file $flow_out/reports/eco_congestion.rpt
detailed_route -output_drc $flow_out/reports/eco_route_drc.rpt -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# Check that every changed net got a wire
set open {}
dict for {name unused} $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    flow_fail "[llength $open] changed nets have no wire: [lrange $open 0 9]"
}
write_def $flow_out/held_route.def
puts "stage eco_b0_route: saved $flow_out/held_route.def"
