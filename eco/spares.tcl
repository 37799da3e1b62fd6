# Spare-cell array, sourced by eco/eco1.tcl once ECO 1's own cells hold their sites (floorplan reference, section
# Spare cells). Every other cell is locked, and the spares go into free sites directly, so that the legalizer
# moves nothing. A cluster takes sites only in row stretches whose fill stays under SPARE_MAX_FILL and outside
# every placement blockage, which keeps the bands held beside the SRAM inputs free.

set spare_kinds [setting SPARE_KINDS ""]
set spare_pitch [to_dbu [setting SPARE_PITCH 125]]
set spare_reach [to_dbu [setting SPARE_REACH 150]]
set spare_margin [to_dbu [setting SPARE_MARGIN 10]]
set spare_unit_reach [to_dbu [setting SPARE_UNIT_REACH 50]]
set spare_units [setting SPARE_UNITS ""]
set spare_max_fill [setting SPARE_MAX_FILL 0.8]
set spare_fill_window [to_dbu [setting SPARE_FILL_WINDOW 40]]
set spare_search [to_dbu [setting SPARE_SEARCH 40]]
set spare_tie_master [setting SPARE_TIE_MASTER sg13g2_tielo]
set spare_tie_fanout [setting SPARE_TIE_FANOUT 8]
if {[llength $spare_kinds] == 0} {
    error "spares: SPARE_KINDS is empty"
}

# rows and their occupied stretches
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
}
set row_of_y [dict create]
foreach entry $spare_rows {
    dict lappend row_of_y [lindex $entry 2] $entry
}
set occupied [dict create]
proc occupy {y x0 x1} {
    global occupied
    dict lappend occupied $y [list $x0 $x1]
}
set standard_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
        occupy $y [$box xMin] [$box xMax]
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        lappend standard_cells [center $inst]
    }
}
dict for {y stretches} $occupied {
    dict set occupied $y [lsort -integer -index 0 $stretches]
}

# Every placement blockage is kept clear, and a band held in front of a bank's pins (a partial blockage) is kept
# clear deeper, away from its bank, where the read-data registers stand that the flight ECO resizes and moves:
# SPARE_BAND_NORTH um beyond a band on the north side of its bank, SPARE_BAND_SOUTH um beyond one on the south.
set band_north [to_dbu [setting SPARE_BAND_NORTH 60]]
set band_south [to_dbu [setting SPARE_BAND_SOUTH 20]]
set band_reach [expr {max($band_north, $band_south)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$blockage getMaxDensity] > 0} {
        foreach bank $banks {
            lassign $bank a b c d
            if {$x0 < $c && $x1 > $a} {
                if {$b >= $y1 && $b - $y1 < $band_reach} {
                    set y0 [expr {$y0 - $band_south}]
                } elseif {$d <= $y0 && $y0 - $d < $band_reach} {
                    set y1 [expr {$y1 + $band_north}]
                }
            }
        }
    }
    lappend blockages [list $x0 $y0 $x1 $y1]
}

# Boxes in um where the flight ECO needs the free sites, from its records, take no spare either. A cell inside
# one is held to SPARE_RELIEF_REACH rather than SPARE_REACH.
set relief {}
foreach {x0 y0 x1 y1} [setting SPARE_RELIEF ""] {
    lappend relief [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
}
set blockages [concat $blockages $relief]
set relief_reach [to_dbu [setting SPARE_RELIEF_REACH 250]]
proc in_relief {point} {
    global relief
    lassign $point x y
    foreach box $relief {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc row_fill {y x0 x1} {
    global occupied
    set used 0
    if {[dict exists $occupied $y]} {
        foreach stretch [dict get $occupied $y] {
            lassign $stretch a b
            set used [expr {$used + max(0, min($b, $x1) - max($a, $x0))}]
        }
    }
    return [expr {double($used) / ($x1 - $x0)}]
}

proc blocked {x0 y0 x1 y1} {
    global blockages
    foreach box $blockages {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 1
        }
    }
    return 0
}

# The free site nearest to x in a row, for a cell of the given width, or {} where the row has none.
proc free_site {entry x width} {
    global occupied
    lassign $entry row x_min y x_max y_max site orient
    set gaps {}
    set start $x_min
    if {[dict exists $occupied $y]} {
        foreach stretch [dict get $occupied $y] {
            lassign $stretch a b
            if {$b <= $x_min || $a >= $x_max} {
                continue
            }
            if {$a > $start} {
                lappend gaps [list $start $a]
            }
            set start [expr {max($start, $b)}]
        }
    }
    if {$start < $x_max} {
        lappend gaps [list $start $x_max]
    }
    set best {}
    set best_distance 0
    foreach gap $gaps {
        lassign $gap a b
        set a [expr {$x_min + (($a - $x_min + $site - 1) / $site) * $site}]
        if {$b - $a < $width} {
            continue
        }
        set wanted [expr {$x_min + (($x - $width / 2 - $x_min) / $site) * $site}]
        set left [expr {max($a, min($wanted, $b - $width))}]
        set left [expr {$x_min + (($left - $x_min) / $site) * $site}]
        if {$left < $a} {
            incr left $site
        }
        if {$left + $width > $b} {
            continue
        }
        set distance [expr {abs($left + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $left
            set best_distance $distance
        }
    }
    return $best
}

# Sites for a cluster's cells around a target, nearest first, or {} where the search area lacks room.
proc cluster_sites {target masters} {
    global spare_rows spare_search spare_max_fill spare_fill_window occupied
    lassign $target tx ty
    set placed {}
    set taken {}
    foreach master $masters {
        set width [$master getWidth]
        set best {}
        set best_distance 0
        foreach entry $spare_rows {
            lassign $entry row x_min y x_max y_max
            set dy [expr {abs(($y + $y_max) / 2 - $ty)}]
            if {$dy > $spare_search || $tx < $x_min - $spare_search || $tx > $x_max + $spare_search} {
                continue
            }
            set left [free_site $entry $tx $width]
            if {$left eq ""} {
                continue
            }
            set dx [expr {abs($left + $width / 2 - $tx)}]
            if {$dx > $spare_search} {
                continue
            }
            if {[blocked $left $y [expr {$left + $width}] $y_max]} {
                continue
            }
            set window_x0 [expr {max($x_min, $left + $width / 2 - $spare_fill_window)}]
            set window_x1 [expr {min($x_max, $left + $width / 2 + $spare_fill_window)}]
            if {[row_fill $y $window_x0 $window_x1] > $spare_max_fill} {
                continue
            }
            if {$best eq "" || $dx + $dy < $best_distance} {
                set best [list $entry $left]
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$best eq ""} {
            foreach stretch $taken {
                lassign $stretch y a b
                set kept {}
                foreach item [dict get $occupied $y] {
                    if {$item ne [list $a $b]} {
                        lappend kept $item
                    }
                }
                dict set occupied $y $kept
            }
            return {}
        }
        lassign $best entry left
        set y [lindex $entry 2]
        occupy $y $left [expr {$left + $width}]
        dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
        lappend taken [list $y $left [expr {$left + $width}]]
        lappend placed [list $master $left $y [lindex $entry 6]]
    }
    return $placed
}

# cluster contents: kinds in order of width, then the tie cells for their inputs
set spare_masters {}
set input_count 0
set widest 0
foreach entry $spare_kinds {
    lassign [split $entry :] kind master_name count
    set master [find_master $master_name]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    set widest [expr {max($widest, $inputs)}]
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_masters [list $kind $index $master]
        incr input_count $inputs
    }
}

# No two inputs of one cell share a tie net. The router can join two such pins by a jog inside the cell, which
# leaves one of them without parasitics in the extraction (a trial's spare_c70_tie2).
set tie_count [expr {max(($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout, $widest)}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend spare_masters [list tielo $index [find_master $spare_tie_master]]
}
set spare_masters [lsort -command {apply {{a b} {
    expr {[[lindex $b 2] getWidth] - [[lindex $a 2] getWidth]}
}}} $spare_masters]

set clusters [dict create]
set supply_power [$block findNet VDD]
set supply_ground [$block findNet VSS]
if {$supply_power eq "NULL" || $supply_ground eq "NULL"} {
    error "spares: no VDD or VSS net"
}
proc build_cluster {target} {
    global clusters spare_masters block supply_power supply_ground
    set sites [cluster_sites $target [lmap item $spare_masters {lindex $item 2}]]
    if {$sites eq ""} {
        return ""
    }
    set name [format c%02d [dict size $clusters]]
    set cells {}
    set ties {}
    foreach item $spare_masters site $sites {
        lassign $item kind index master
        lassign $site master left y orient
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
        if {$inst eq "NULL"} {
            error "spares: instance spare_${name}_${kind}_$index could not be created"
        }
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        if {$kind eq "tielo"} {
            lappend ties $inst
        } else {
            lappend cells $inst
        }
    }

    # Each input takes the tie net with the fewest loads that its cell does not use yet, within the kit's
    # fanout limit of 8.
    set ties [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $ties]
    set tie_nets {}
    set tie_loads [dict create]
    foreach tie $ties {
        set net [odb::dbNet_create $block [string map {_tielo_ _tie} [$tie getName]]]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        dict set tie_loads $net 0
    }
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $cells] {
        set used {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set choice ""
            foreach net $tie_nets {
                if {$net in $used} {
                    continue
                }
                if {$choice eq "" || [dict get $tie_loads $net] < [dict get $tie_loads $choice]} {
                    set choice $net
                }
            }
            $iterm connect $choice
            dict incr tie_loads $choice
            lappend used $choice
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    # Supplies are joined here, because global_connect skips a dont_touch cell.
    set insts [concat $cells $ties]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect $supply_power
            } elseif {$type eq "GROUND"} {
                $iterm connect $supply_ground
            }
        }
        $inst setDoNotTouch 1
    }
    set x_min 1e18
    set y_min 1e18
    set x_max -1e18
    set y_max -1e18
    foreach inst $insts {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set middle [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    dict set clusters $name [list $middle $insts $target]
    return $name
}

# A target without room moves out in steps of half the search distance, up to the given number of steps.
proc build_cluster_near {target steps} {
    global spare_search
    lassign $target x y
    set step_size [expr {$spare_search / 2}]
    for {set ring 0} {$ring <= $steps} {incr ring} {
        set offsets [expr {$ring == 0 ? {{0 0}} : {{0 -1} {0 1} {-1 0} {1 0} {-1 -1} {1 -1} {-1 1} {1 1}}}]
        foreach offset $offsets {
            lassign $offset dx dy
            set name [build_cluster [list [expr {$x + $dx * $ring * $step_size}] [expr {$y + $dy * $ring * $step_size}]]]
            if {$name ne ""} {
                return $name
            }
        }
    }
    return ""
}

proc nearest_cluster {point} {
    global clusters
    lassign $point x y
    set best ""
    set best_distance 0
    dict for {name cluster} $clusters {
        lassign [lindex $cluster 0] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# denser where late changes are likeliest: one cluster at the median register of each named unit
set unit_clusters [dict create]
foreach unit $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first $unit. [plain [$inst getName]]] == 0} {
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no cell of unit $unit"
    }
    set middle [expr {[llength $xs] / 2}]
    set target [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    if {[build_cluster_near $target 2] eq ""} {
        error "spares: no room for a cluster near unit $unit"
    }
    dict set unit_clusters $unit $target
}

# grid: rows of targets pitch apart, each row offset by half its spacing, so every point lies within one pitch
# (Manhattan) of a target
set core [$block getCoreArea]
set row_index 0
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    set offset [expr {$row_index % 2 ? $spare_pitch : 0}]
    for {set x [expr {[$core xMin] + $spare_pitch / 2 + $offset}]} {$x < [$core xMax]} {incr x [expr {2 * $spare_pitch}]} {
        if {[lindex [nearest_cluster [list $x $y]] 1] < $spare_pitch / 2 && [dict size $clusters] > 0} {
            continue
        }
        build_cluster_near [list $x $y] 2
    }
    incr row_index
}

# Cells that the grid left beyond reach, less a margin for the cells that the repair rounds still add, get a
# cluster of their own, farthest first.
for {set round 0} {$round < 50} {incr round} {
    set worst ""
    set worst_distance 0
    foreach point $standard_cells {
        if {[in_relief $point]} {
            continue
        }
        set distance [lindex [nearest_cluster $point] 1]
        if {$distance > $worst_distance} {
            set worst $point
            set worst_distance $distance
        }
    }
    if {$worst_distance <= $spare_reach - $spare_margin} {
        break
    }
    if {[build_cluster_near $worst 4] eq ""} {
        error "spares: no room for a cluster near [format {%.1f %.1f} {*}[lmap v $worst {microns $v}]] um,\
            [format %.1f [microns $worst_distance]] um from the nearest"
    }
}

# summary
set spare_area 0.0
set spare_cells 0
set lines {}
dict for {name cluster} $clusters {
    lassign $cluster middle insts target
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells [llength $insts]
    lappend lines [format "cluster %s %.2f %.2f cells %d area_um2 %.1f" $name {*}[lmap v $middle {microns $v}] \
        [llength $insts] $area]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set largest 0
set relief_largest 0
foreach point $standard_cells {
    set distance [lindex [nearest_cluster $point] 1]
    if {[in_relief $point]} {
        set relief_largest [expr {max($relief_largest, $distance)}]
    } else {
        set largest [expr {max($largest, $distance)}]
    }
}
set unit_lines {}
dict for {unit target} $unit_clusters {
    set distance [lindex [nearest_cluster $target] 1]
    lappend unit_lines [format "unit %s nearest_cluster_um %.1f" $unit [microns $distance]]
    if {$distance > $spare_unit_reach} {
        error "spares: nearest cluster [format %.1f [microns $distance]] um from unit $unit's median register"
    }
}
set spare_summary [list \
    "spare_clusters [dict size $clusters]" \
    "spare_cells $spare_cells" \
    [format "spare_area_um2 %.1f" $spare_area] \
    [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]] \
    [format "spare_largest_distance_um %.1f" [microns $largest]] \
    [format "spare_relief_largest_distance_um %.1f" [microns $relief_largest]]]
set channel [open $reports/spares.txt w]
puts $channel [join [concat $spare_summary $unit_lines $lines] \n]
close $channel
puts [join [concat $spare_summary $unit_lines] \n]
if {$largest > $spare_reach} {
    error "spares: a standard cell lies [format %.1f [microns $largest]] um from the nearest cluster"
}
if {$relief_largest > $relief_reach} {
    error "spares: a standard cell in a relief box lies [format %.1f [microns $relief_largest]] um from the nearest\
        cluster"
}
