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
        # the trunk buffer at the die centre, which drives both branches, at the smallest size
        set inst [$block findInst clk_trunk_3]
        if {$inst eq "NULL"} {
            error "the block has no clk_trunk_3 buffer"
        }
        # The ECO stage leaves the clock cells dont_touch, which refuses a new master.
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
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
    default {
        error "KIND must be moves, hold_area, clock or macro, not $kind"
    }
}

write_db [require_env OUT]
