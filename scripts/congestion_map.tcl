# Global route of a placed database with the flow's layers and adjustments, for a map of its load: the die, the
# macros and every GCell outside them whose demand is over LOAD of its capacity on the signal layers, as tab-separated rows in
# um into OUT (scripts/spare_map.py draws them), and the router's overflow by layer.
source scripts/checks.tcl
set check congestion

set db_path [input_file DB]
set listing [require_env OUT]
set threshold [setting LOAD 0.8]
read_db $db_path
set block [ord::get_db_block]

# layers and adjustments of the global-route stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -allow_congestion -congestion_report_file [file rootname $listing].rpt

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    give_up "the global route left no GCell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
        lappend layers $layer
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]]
}

# GCells over a macro are left out, since the macro's obstructions count as their usage.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set channel [open $listing w]
puts $channel "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel "macro\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    }
}
set loaded 0
set over 0
set cells 0
for {set x 0} {$x < [llength $xs]} {incr x} {
    for {set y 0} {$y < [llength $ys]} {incr y} {
        set x1 [expr {$x + 1 < [llength $xs] ? [lindex $xs [expr {$x + 1}]] : [$die xMax]}]
        set y1 [expr {$y + 1 < [llength $ys] ? [lindex $ys [expr {$y + 1}]] : [$die yMax]}]
        if {[over_macro [expr {([lindex $xs $x] + $x1) / 2}] [expr {([lindex $ys $y] + $y1) / 2}]]} {
            continue
        }
        set usage 0
        set capacity 0
        foreach layer $layers {
            set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
            set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        }
        incr cells
        if {$capacity <= 0} {
            continue
        }
        set load [expr {double($usage) / $capacity}]
        if {$load > 1.0} {
            incr over
        }
        if {$load >= $threshold} {
            incr loaded
            puts $channel [format "load\t%.3f\t%s\t%s\t%s\t%s" $load [um [lindex $xs $x]] [um [lindex $ys $y]] [um $x1] [um $y1]]
        }
    }
}
close $channel
if {$cells == 0} {
    give_up "the GCell grid is empty"
}
puts [format "gcells %d, at %.0f%% of capacity or more %d, over capacity %d" $cells [expr {100 * $threshold}] $loaded $over]
