source scripts/checks.tcl
set check "eco1"

set base [read_block [input_file BASE_DB]]
read_db [input_file ECO_DB]
set eco [ord::get_db_block]
set dbu [$base getDbUnitsPerMicron]
set failures 0

proc plain {name} {
    return [string map {\\ {}} $name]
}

# cells added, removed, resized and moved against the start
set added {}
set removed {}
set resized {}
set moved {}
# Fill is placed afresh in every round, so it is left out.
proc fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
foreach inst [$base getInsts] {
    if {[fill $inst]} {
        continue
    }
    set twin [$eco findInst [$inst getName]]
    if {$twin eq "NULL"} {
        lappend removed [plain [$inst getName]]
        continue
    }
    if {[[$inst getMaster] getName] ne [[$twin getMaster] getName]} {
        lappend resized [plain [$inst getName]]
    } elseif {[$inst getLocation] ne [$twin getLocation] || [$inst getOrient] ne [$twin getOrient]} {
        lappend moved [plain [$inst getName]]
    }
}
foreach inst [$eco getInsts] {
    if {![fill $inst] && [$base findInst [$inst getName]] eq "NULL"} {
        lappend added $inst
    }
}
set added_by_kind [dict create]
foreach inst $added {
    set type [[$inst getMaster] getType]
    set kind [expr {$type eq "CORE_ANTENNACELL" ? "antenna diodes" : "logic and clock"}]
    dict incr added_by_kind $kind
}
puts "cells_added [llength $added]"
dict for {kind count} $added_by_kind {
    puts "  $kind $count"
}
puts "cells_removed [llength $removed]"
puts "cells_resized [llength $resized]"
puts "unchanged_cells_moved [llength $moved]"
foreach name [lrange $moved 0 9] {
    puts "  $name"
}

# nets whose wires changed
set changed [dict create SIGNAL 0 CLOCK 0]
set new_nets [dict create SIGNAL 0 CLOCK 0]
foreach net [$eco getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set type [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    set twin [$base findNet [$net getName]]
    if {$twin eq "NULL"} {
        dict incr new_nets $type
    } elseif {[wire_code $twin] ne [wire_code $net]} {
        dict incr changed $type
    }
}
set gone_nets 0
foreach net [$base getNets] {
    if {![$net isSpecial] && [$eco findNet [$net getName]] eq "NULL"} {
        incr gone_nets
    }
}
puts "signal_nets_rerouted [dict get $changed SIGNAL]"
puts "clock_nets_rerouted [dict get $changed CLOCK]"
puts "signal_nets_added [dict get $new_nets SIGNAL]"
puts "clock_nets_added [dict get $new_nets CLOCK]"
puts "nets_removed $gone_nets"

# route of an added register's output to its loads, through buffers and inverters
set start [optional_env EVENT_REGISTER u_label_out.reject_event_reg]
set register NULL
foreach inst $added {
    if {[plain [$inst getName]] eq $start} {
        set register $inst
    }
}
if {$register eq "NULL"} {
    give_up "$start is not among the added cells"
}
set length 0
set repeaters {}
set frontier [list [[$register findITerm Q] getNet]]
set sinks {}
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    tee -quiet -variable routed [list report_wire_length -net [$net getName] -detailed_route]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $routed -> net_length]} {
        give_up "net [plain [$net getName]] on the route of $start has no routed length"
    }
    set length [expr {$length + $net_length}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend repeaters "[plain [$inst getName]] ($master)"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        } else {
            lappend sinks "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
lassign [[$register getBBox] xMin] register_x
puts [format "event_route_um %.1f from %s at x %.1f um" $length $start \
    [expr {double($register_x) / $dbu}]]
puts "event_repeaters [llength $repeaters]"
foreach line $repeaters {
    puts "  $line"
}
puts "event_sinks [llength $sinks]"

if {[llength $moved] > 0} {
    puts "FAIL $check: [llength $moved] unchanged cells moved"
    exit 1
}
puts "PASS $check: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, no unchanged cell moved"
