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
    default {
        error "KIND must be moves, hold_area, clock, macro or gcell_grid, not $kind"
    }
}

write_db [require_env OUT]
