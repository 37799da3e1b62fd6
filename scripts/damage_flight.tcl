source scripts/checks.tcl
set check "damage"

read_db [input_file IN]
set block [ord::get_db_block]
set site 480
set kind [require_env KIND]

switch $kind {
    moves {
        # every 25th placed cell one site east, 4% of them
        set index 0
        foreach inst [placed_standard_cells $block] {
            if {[incr index] % 25 == 0} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $site}] $y
            }
        }
    }
    hold_area {
        # unplaced delay cells worth 11% of the standard-cell area
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set area 0.0
        foreach inst [placed_standard_cells $block] {
            set cell [$inst getMaster]
            set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
        }
        set count [expr {int(ceil(0.11 * $area / ([$master getWidth] * [$master getHeight])))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master damage_hold_$index
        }
    }
    clock {
        # the trunk buffer at the die centre, which drives both branches, at the smallest size, with the inputs
        # of twelve sg13g2_buf_16 added to its net at its own site. On the upper levels (Metal5 and TopMetal1
        # under the rule clock_upper) the net's resistance is low enough that sg13g2_buf_1 alone reads 0.90 ns
        # at the slow corner, under the flight's 1.0 ns, so the added load carries it over.
        set inst [$block findInst clk_trunk_3]
        if {$inst eq "NULL"} {
            error "the block has no clk_trunk_3 buffer"
        }
        # The ECO stage leaves the clock cells and nets dont_touch, which refuses a new master or a new pin.
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        set net [[$inst findITerm X] getNet]
        $net setDoNotTouch 0
        lassign [$inst getLocation] x y
        for {set index 0} {$index < 12} {incr index} {
            set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] damage_clock_load_$index]
            $load setLocation $x $y
            $load setPlacementStatus PLACED
            [$load findITerm A] connect $net
        }
    }
    macro {
        # the first macro one site east, its status kept
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set status [$inst getPlacementStatus]
                $inst setPlacementStatus PLACED
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $site}] $y
                $inst setPlacementStatus $status
                puts "moved [$inst getName]"
                break
            }
        }
    }
    gcell_grid {
        # the global router's GCell grid emptied, as in a database that no global route has written
        set grid [$block getGCellGrid]
        if {$grid eq "NULL"} {
            error "the block has no GCell grid"
        }
        $grid resetGrid
    }
    spare_input {
        # the first input of the first spare by name, left floating
        set spares [lsort [lmap inst [$block getInsts] {
            expr {[regexp {^spare_c\d+_[a-z0-9]+_\d+$} [$inst getName]] && ![string match *_tielo_* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        if {[llength $spares] == 0} {
            error "the block has no spare cell"
        }
        # Spares and tie nets are dont_touch, which refuses a disconnect.
        set inst [$block findInst [lindex $spares 0]]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                puts "disconnected [$inst getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
                break
            }
        }
    }
    spare_kind {
        # The xor2 of one cluster is removed. The cluster is the one whose loss leaves the farthest standard cell
        # nearest to another cluster, and never the nearest to a median register of SPARE_UNITS, so that the
        # spare report fails on the missing kind alone and not on its reach.
        set boxes [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
                continue
            }
            set box [$inst getBBox]
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $boxes $cluster]} {
                lassign [dict get $boxes $cluster] x0 y0 x1 y1
                set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
            dict set boxes $cluster $bounds
        }
        if {[dict size $boxes] < 2} {
            error "the block has [dict size $boxes] spare clusters, too few to lose one"
        }
        set middles [dict map {cluster bounds} $boxes {
            lassign $bounds x0 y0 x1 y1
            list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        }]

        # nearest cluster and the distances to the nearest two
        proc nearest_two {middles inst} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            set first 1e18
            set second 1e18
            dict for {cluster middle} $middles {
                lassign $middle cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $first} {
                    set second $first
                    set first $distance
                    set best $cluster
                } elseif {$distance < $second} {
                    set second $distance
                }
            }
            return [list $best $first $second]
        }

        set own [dict map {cluster middle} $middles {expr 0}]
        set without [dict map {cluster middle} $middles {expr 0}]
        set registers [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set type [$master getType]
            if {[$master isBlock] || [string match spare_* [$inst getName]] || $type in {CORE_SPACER CORE_WELLTAP} ||
                    [string match ENDCAP* $type]} {
                continue
            }
            lassign [nearest_two $middles $inst] cluster first second
            dict set own $cluster [expr {max([dict get $own $cluster], $first)}]
            dict set without $cluster [expr {max([dict get $without $cluster], $second)}]
            if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
                set box [$inst getBBox]
                dict lappend registers [lindex [split [string map {\\ {}} [$inst getName]] .] 0] \
                    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set kept {}
        foreach unit [optional_env SPARE_UNITS ""] {
            if {![dict exists $registers $unit]} {
                continue
            }
            set points [dict get $registers $unit]
            set middle [expr {[llength $points] / 2}]
            set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
            set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
            set best ""
            set best_distance 0
            dict for {cluster point} $middles {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $cluster
                    set best_distance $distance
                }
            }
            lappend kept $best
        }
        set choice ""
        set choice_largest 0
        dict for {cluster unused} $middles {
            if {$cluster in $kept} {
                continue
            }
            set largest [dict get $without $cluster]
            dict for {other farthest} $own {
                if {$other ne $cluster} {
                    set largest [expr {max($largest, $farthest)}]
                }
            }
            if {$choice eq "" || $largest < $choice_largest} {
                set choice $cluster
                set choice_largest $largest
            }
        }
        set inst [$block findInst spare_${choice}_xor2_0]
        if {$inst eq "NULL"} {
            error "the block has no spare_${choice}_xor2_0"
        }
        puts [format "removed spare_%s_xor2_0, which leaves the farthest standard cell %.1f um from a cluster" \
            $choice [microns $choice_largest]]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
    default {
        error "KIND must be moves, hold_area, clock, macro, gcell_grid, spare_input or spare_kind, not $kind"
    }
}

write_db [require_env OUT]
