# Congestion report of a stage's incremental global route, read from the GCell grid that the global router
# stores in the database (capacity and usage of each GCell and routing layer). The router writes no congestion
# report for an incremental route (-congestion_report_file is ignored there) and marks no guide congested, so
# this report says where the overflow lay.
#
# DB: the stage's database. BASE_DB: the stage's input database, against which each net through an overflowed
# GCell is called unchanged, changed or new by its wires, and the nearest added instance is named. LOG: the
# stage's log. REPORT: the report written.
#
# The check fails when the database holds no grid, when the log shows no incremental route, and when the log and
# the grid disagree: the router warned of congestion (GRT-0115) and no GCell is over capacity, or the reverse.
source scripts/checks.tcl
set check "overflow"

set db_path [input_file DB]
set base [read_block [input_file BASE_DB]]
set log_path [input_file LOG]
if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    give_up "environment variable REPORT is not set"
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# what the log says of the route
set channel [open $log_path]
set log [read $channel]
close $channel
if {![regexp -line {^eco1?: .* nets (rerouted|to route)} $log]} {
    give_up "$log_path shows no incremental route (no 'eco: ... nets rerouted' or 'eco1: ... nets to route' line)"
}
set warned [regexp {GRT-011[56]} $log]

# the grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    give_up "$db_path holds no GCell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
    give_up "$db_path holds an empty GCell grid ([llength $xs] by [llength $ys])"
}
set die [$block getDieArea]
proc cell_box {x y} {
    global xs ys die
    set x1 [expr {$x + 1 < [llength $xs] ? [lindex $xs [expr {$x + 1}]] : [$die xMax]}]
    set y1 [expr {$y + 1 < [llength $ys] ? [lindex $ys [expr {$y + 1}]] : [$die yMax]}]
    return [list [lindex $xs $x] [lindex $ys $y] $x1 $y1]
}

proc gcells {count} {
    return [expr {$count == 1 ? "1 GCell" : "$count GCells"}]
}

set lines [list "database $db_path" "grid [llength $xs] x [llength $ys] GCells" \
    "router congestion warning (GRT-0115) in $log_path: [expr {$warned ? "yes" : "no"}]"]
set over {}
set capacity_seen 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] < 2 || [$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set count 0
    set full 0
    set layer_capacity 0
    for {set x 0} {$x < [llength $xs]} {incr x} {
        for {set y 0} {$y < [llength $ys]} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            if {$capacity > 0} {
                set layer_capacity 1
            }
            if {$usage > $capacity} {
                incr count
                lappend over [list $layer $x $y $usage $capacity]
            } elseif {$usage == $capacity && $capacity > 0} {
                incr full
            }
        }
    }
    if {!$layer_capacity} {
        # a layer that the router does not use
        continue
    }
    set capacity_seen 1
    lappend lines "layer $name: [gcells $count] over capacity, $full full"
}
if {!$capacity_seen} {
    give_up "$db_path holds a GCell grid without capacity on any routing layer"
}

# each overflowed GCell: its place, the nets whose guides cross it on its layer, and the nearest added instance
set added {}
foreach inst [$block getInsts] {
    if {[$base findInst [$inst getName]] eq "NULL" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added $inst
    }
}
foreach item [lrange $over 0 19] {
    lassign $item layer x y usage capacity
    lassign [cell_box $x $y] x0 y0 x1 y1
    lappend lines [format "over %s GCell %d %d: x %s to %s um, y %s to %s um, usage %.0f of %.0f" \
        [$layer getName] $x $y [um $x0] [um $x1] [um $y0] [um $y1] $usage $capacity]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] eq $layer && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && \
                    [$box yMin] < $y1} {
                set old [$base findNet [$net getName]]
                if {$old eq "NULL"} {
                    set state new
                } elseif {[wire_code $old] eq [wire_code $net]} {
                    set state "wires unchanged"
                } else {
                    set state "wires changed"
                }
                lappend lines "  net [$net getName]: $state"
                break
            }
        }
    }
    set nearest ""
    foreach inst $added {
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax] - $x0 - $x1) / 2.0, ([$box yMin] + [$box yMax] - $y0 - $y1) / 2.0)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
        }
    }
    if {$nearest ne ""} {
        lassign $nearest inst distance
        lappend lines "  nearest added instance [$inst getName] ([[$inst getMaster] getName]), [um $distance] um from the GCell's centre"
    }
}
if {[llength $over] > 20} {
    lappend lines "([gcells [expr {[llength $over] - 20}]] more over capacity, not detailed)"
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set verdict "[gcells [llength $over]] over capacity; router congestion warning [expr {$warned ? "given" : "not given"}]"
if {$warned != ([llength $over] > 0)} {
    give_up "$verdict, so the grid and the log disagree"
}
puts "PASS $check: $verdict"
