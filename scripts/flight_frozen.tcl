source scripts/checks.tcl
set check "frozen"

set base [read_block [input_file BASE_DB]]
set flight [read_block [input_file FLIGHT_DB]]
set failures 0

proc differs {message} {
    global check failures
    puts "FAIL $check: $message"
    incr failures
}

# macros: master, place, orientation and status
set macros 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set twin [$flight findInst $name]
    if {$twin eq "NULL"} {
        differs "macro $name is gone"
        continue
    }
    foreach property {getMaster getLocation getOrient getPlacementStatus} {
        set before [$inst $property]
        set after [$twin $property]
        if {$property eq "getMaster"} {
            set before [$before getName]
            set after [$after getName]
        }
        if {$before ne $after} {
            differs "macro $name [string range $property 3 end] $before, now $after"
        }
    }
}
foreach inst [$flight getInsts] {
    if {[[$inst getMaster] isBlock] && [$base findInst [$inst getName]] eq "NULL"} {
        differs "macro [$inst getName] is new"
    }
}
if {$macros == 0} {
    give_up "the base holds no macro"
}

# power grid: every wire and via of the special nets
proc grid_shapes {net} {
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes "via [$via getName] [$box getViaXY]"
            } else {
                lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

set special {}
foreach net [$base getNets] {
    if {[$net isSpecial]} {
        lappend special [$net getName]
    }
}
if {[llength $special] == 0} {
    give_up "the base has no special net"
}
foreach net [$flight getNets] {
    if {[$net isSpecial] && [$net getName] ni $special} {
        differs "special net [$net getName] is new"
    }
}

set shape_count 0
foreach name $special {
    set before [grid_shapes [$base findNet $name]]
    set twin [$flight findNet $name]
    if {$twin eq "NULL"} {
        differs "special net $name is gone"
        continue
    }
    set after [grid_shapes $twin]
    incr shape_count [llength $before]
    if {$before ne $after} {
        set count [dict create]
        foreach shape $before {
            dict incr count $shape
        }
        foreach shape $after {
            dict incr count $shape -1
        }
        set gone 0
        set new 0
        foreach balance [dict values $count] {
            if {$balance > 0} {
                incr gone $balance
            } elseif {$balance < 0} {
                incr new [expr {-$balance}]
            }
        }
        differs "$name has [llength $before] wires and vias, now [llength $after]: $gone gone, $new new"
    }
}
if {$shape_count == 0} {
    give_up "the special nets of the base have no wires"
}

if {$failures} {
    exit 1
}
puts "PASS $check: $macros macros in place, [llength $special] special nets with $shape_count wires and vias unchanged"
