source [file join [file dirname [info script]] .. flow kit.tcl]

read_db [require_env DB]
read_corners
read_sdc [optional_env SDC constraints/gunnison_func.sdc]
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
} else {
    estimate_parasitics -placement
}
set_cmd_units -capacitance pF
set limit [expr {[info exists ::env(LIMIT_FF)] ? $::env(LIMIT_FF) : 58.0}]

proc net_capacitance {net} {
    if {[catch {tee -quiet -variable text [list report_net -digits 5 $net]} message]} {
        error "report_net $net: $message"
    }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance for $net in:\n$text"
    }
    return [expr {1000.0 * ($high eq "" ? $low : $high)}]
}

# read-data pins
set block [ord::get_db_block]
set failures 0
set pins 0
set worst_all 0.0
foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$bank getMaster] isBlock]} {
        continue
    }
    set bank_name [string map {\\ ""} [$bank getName]]
    set worst 0.0
    set worst_pin ""
    set farthest 0.0
    foreach iterm [$bank getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match A_DOUT* $name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        incr pins
        set capacitance [net_capacitance [$net getName]]
        lassign [middle [$iterm getBBox]] pin_x pin_y
        set distance 0.0
        foreach load [$net getITerms] {
            if {[$load getInst] ne $bank} {
                lassign [middle [[$load getInst] getBBox]] x y
                set distance [expr {max($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
        }
        set farthest [expr {max($farthest, $distance)}]
        if {$capacitance > $worst} {
            set worst $capacitance
            set worst_pin $name
        }
        if {$capacitance > $limit} {
            puts [format "FAIL read data: %s/%s %.2f fF, limit %.1f fF, load %.1f um away" \
                $bank_name $name $capacitance $limit $distance]
            incr failures
        }
    }
    set worst_all [expr {max($worst_all, $worst)}]
    puts [format "  %-42s worst %-10s %6.2f fF, farthest load %6.1f um" $bank_name $worst_pin $worst $farthest]
}
if {$pins == 0} {
    error "no read-data pins found"
}

# channel between the training rows
set lower {}
set upper {}
set training {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *512x32* [[$inst getMaster] getName]]} {
        lappend training $inst
    }
}
set bottom [tcl::mathfunc::min {*}[lmap inst $training {[$inst getBBox] yMin}]]
set channel_x1 [tcl::mathfunc::min {*}[lmap inst $training {[$inst getBBox] xMin}]]
set channel_x2 [tcl::mathfunc::max {*}[lmap inst $training {[$inst getBBox] xMax}]]
set channel_y1 0
set channel_y2 [[$block getDieArea] yMax]
foreach inst $training {
    set box [$inst getBBox]
    if {[$box yMin] == $bottom} {
        set channel_y1 [expr {max($channel_y1, [$box yMax])}]
    } else {
        set channel_y2 [expr {min($channel_y2, [$box yMin])}]
    }
}

proc overlap {box x1 y1 x2 y2} {
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $channel_x1 $channel_y1 $channel_x2 $channel_y2]}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [overlap [$inst getBBox] $channel_x1 $channel_y1 $channel_x2 $channel_y2]
    if {$area > 0} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$row_area == 0} {
    error "the channel between the training rows holds no rows"
}
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
puts [format "channel (%.1f, %.1f) to (%.1f, %.1f): %d cells, %.0f um2 of %.0f um2 of rows, utilization %.1f%%" \
    [microns $channel_x1] [microns $channel_y1] [microns $channel_x2] [microns $channel_y2] $cells \
    [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / $row_area}]]

if {$failures > 0} {
    puts "FAIL read data: $failures of $pins pins over $limit fF"
    exit 1
}
puts [format "PASS read data: %d pins, worst %.2f fF, limit %.1f fF" $pins $worst_all $limit]
