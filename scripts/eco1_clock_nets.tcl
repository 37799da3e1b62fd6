# Lists the clock nets whose wires an ECO changed against its start, as make eco1-report counts them, with the
# reason that the database shows for each: an upper clock net (rerouted on purpose by every round), a net whose
# pins changed, or a net whose pins are the start's and whose wires alone changed. For each it gives the pin
# counts, the sizes of the wire encodings, and the nearest cell that the ECO added to one of its pins, with that cell's master.
# A report, not a check: it fails only when an input is missing or holds no changed clock net.
source scripts/checks.tcl
set check "eco1 clock nets"

set base [read_block [input_file BASE_DB]]
read_db [input_file ECO_DB]
set eco [ord::get_db_block]
set dbu [$base getDbUnitsPerMicron]

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# wire size as the number of elements (points, vias, shapes) in the net's wire encoding
proc wire_elements {net} {
    return [expr {[llength [wire_code $net]] / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells that the ECO added, fill left out as make eco1-report leaves it
set added {}
foreach inst [$eco getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$base findInst [$inst getName]] eq "NULL"} {
        lappend added [list $inst {*}[centre $inst]]
    }
}

set rows {}
set classes [dict create]
foreach net [$eco getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set twin [$base findNet [$net getName]]
    if {$twin eq "NULL" || [wire_code $twin] eq [wire_code $net]} {
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {[regexp {^clk_(root|trunk_\d+|branch_\w+|tap_\w+)_net$} $name]} {
        set class "upper clock net"
    } elseif {[pin_names $twin] ne [pin_names $net]} {
        set class "pins changed"
    } else {
        set class "wires only"
    }
    dict incr classes $class
    # nearest added cell to any of the net's pins, Manhattan, centre to centre
    set best ""
    set best_name -
    set best_master -
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        foreach entry $added {
            lassign $entry inst ax ay
            set distance [expr {abs($ax - $x) + abs($ay - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_name [string map {\\ {}} [$inst getName]]
                set best_master [[$inst getMaster] getName]
            }
        }
    }
    set near [expr {$best eq "" ? "-" : [format %.1f [expr {double($best) / $dbu}]]}]
    lappend rows [list $name $class [llength [pin_names $twin]] [llength [pin_names $net]] \
        [wire_elements $twin] [wire_elements $net] $near $best_name $best_master]
}
if {[llength $rows] == 0} {
    give_up "no clock net has changed wires"
}

puts "net\tclass\tstart_pins\teco_pins\tstart_wire_elements\teco_wire_elements\tnearest_added_um\tnearest_added\tmaster"
foreach row [lsort -index 0 $rows] {
    puts [join $row \t]
}
puts "# [llength $rows] clock nets with changed wires"
dict for {class count} $classes {
    puts "#   $class $count"
}
