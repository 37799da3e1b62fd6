source scripts/checks.tcl
set check "hold area"

set base [read_block [input_file BASE_DB]]
set flight [read_block [input_file FLIGHT_DB]]
set area_fraction [setting AREA_FRACTION 0.10]

proc area_um2 {inst} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard-cell area of the base
set cell_area 0.0
foreach inst [placed_standard_cells $base] {
    set cell_area [expr {$cell_area + [area_um2 $inst]}]
}
if {$cell_area <= 0.0} {
    give_up "the base holds no placed standard cell"
}

# cells that the flight adds, fill aside
set added_area 0.0
set added [dict create]
foreach inst [$flight getInsts] {
    if {[$base findInst [$inst getName]] ne "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
        continue
    }
    set added_area [expr {$added_area + [area_um2 $inst]}]
    dict incr added [$master getName]
}

set count [tcl::mathop::+ 0 {*}[dict values $added]]
puts [format "base_cell_area_um2 %.1f" $cell_area]
puts "cells_added $count"
dict for {master number} $added {
    puts "  $master $number"
}
puts [format "added_area_um2 %.1f" $added_area]
puts [format "added_area_pct %.3f" [expr {100.0 * $added_area / $cell_area}]]

set verdict [format "%d added cells, %.1f um2 against %.1f um2 (%.3g of %.1f um2)" \
    $count $added_area [expr {$area_fraction * $cell_area}] $area_fraction $cell_area]
if {$added_area > $area_fraction * $cell_area} {
    give_up $verdict
}
puts "PASS $check: $verdict"
