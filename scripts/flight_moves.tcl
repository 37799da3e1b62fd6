source scripts/checks.tcl
set check "moves"

set base [read_block [input_file BASE_DB]]
set flight [read_block [input_file FLIGHT_DB]]
set budget_fraction [setting BUDGET_FRACTION 0.03]

set placed [placed_standard_cells $base]
if {[llength $placed] == 0} {
    give_up "the base holds no placed standard cell"
}

# base cells by name, moved, turned or gone in the flight
set moved {}
set removed {}
foreach inst $placed {
    set name [$inst getName]
    set twin [$flight findInst $name]
    if {$twin eq "NULL"} {
        lappend removed $name
    } elseif {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {[llength $removed] == [llength $placed]} {
    give_up "the flight holds none of the base's [llength $placed] placed cells by name"
}

set changed [expr {[llength $moved] + [llength $removed]}]
set budget [expr {$budget_fraction * [llength $placed]}]
puts "placed_cells [llength $placed]"
puts "cells_moved [llength $moved]"
puts "cells_removed [llength $removed]"
puts [format "moved_pct %.3f" [expr {100.0 * $changed / [llength $placed]}]]
foreach name [lrange [concat $moved $removed] 0 9] {
    puts "  $name"
}

set verdict [format "%d of %d placed cells moved or removed, budget %.0f (%.3g)" \
    $changed [llength $placed] $budget $budget_fraction]
if {$changed > $budget} {
    give_up $verdict
}
puts "PASS $check: $verdict"
