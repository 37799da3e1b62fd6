source flow/kit.tcl

# The chip's TopMetal2 rows are assumed at a pitch of 151.2 um, the first half a pitch above the die's south
# edge. The block is fed only where such a row crosses one of its TopMetal1 straps.
set row_pitch 151.2
if {[info exists ::env(ROW_PITCH)]} {
    set row_pitch $::env(ROW_PITCH)
}

read_db [require_env DB]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# straps
set points {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $straps] == 0} {
        error "$name has no TopMetal1 strap"
    }

    set feeds {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        for {set y [expr {$row_pitch / 2}]} {$y < $die_top} {set y [expr {$y + $row_pitch}]} {
            if {$y >= $bottom && $y <= $top} {
                lappend feeds [format {["TopMetal1", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {[llength $feeds] == 0} {
        error "no TopMetal2 row crosses a strap of $name"
    }
    puts "$name: [llength $straps] straps, [llength $feeds] feed points"
    lappend points $name $feeds
}

# sources file
set channel [open [require_env OUT] w]
puts $channel "# Written by scripts/power_sources.tcl from the power grid: one feed point where each assumed"
puts $channel "# TopMetal2 row ($row_pitch um pitch) crosses a TopMetal1 strap."
puts $channel {[power]}
foreach {name feeds} $points {
    puts $channel "sources.$name = \["
    foreach feed $feeds {
        puts $channel "    $feed,"
    }
    puts $channel "\]"
}
close $channel
