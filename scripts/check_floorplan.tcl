source flow/kit.tcl

read_db [require_env DB]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc report {check ok message} {
    global failures
    if {$ok} {
        puts "PASS $check: $message"
    } else {
        puts "FAIL $check: $message"
        incr failures
    }
}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set factor_banks {}
set train_banks {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $factor_master} {
        lappend factor_banks $inst
    } elseif {$master eq $train_master} {
        lappend train_banks $inst
    } else {
        continue
    }
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
if {[llength $factor_banks] == 0 || [llength $train_banks] != [llength $factor_banks]} {
    error "found [llength $factor_banks] factor banks and [llength $train_banks] training banks"
}

# starting utilization, from the synthesized cell area unless CELL_AREA gives it
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
    set cell_area $::env(CELL_AREA)
} else {
    set channel [open [require_env SYNTH_STAT]]
    set stat [read $channel]
    close $channel
    if {![regexp {Chip area for module '\\gunnison': ([0-9.]+)} $stat -> cell_area]} {
        error "no chip area for gunnison in [require_env SYNTH_STAT]"
    }
}
set target [require_env CORE_UTILIZATION]
set utilization [expr {100 * ($cell_area + $macro_area) / [box_area $core]}]
report utilization [expr {abs($utilization - $target) <= [require_env UTILIZATION_TOLERANCE]}] \
    [format "%.1f%% at the start (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%%" \
        $utilization $cell_area $macro_area [box_area $core] $target]

# keep-outs between factor banks
set factor_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $factor_banks]
set gaps 0
foreach left [lrange $factor_banks 0 end-1] right [lrange $factor_banks 1 end] {
    set x1 [[$left getBBox] xMax]
    set x2 [[$right getBBox] xMin]
    set y1 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set y2 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} {
        continue
    }
    incr gaps
    set covered 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    set gap_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    report keepouts [expr {$covered >= 0.999 * $gap_area}] \
        [format "gap of %.2f um between %s and %s, %.0f%% under hard blockage" [microns [expr {$x2 - $x1}]] \
            [$left getName] [$right getName] [expr {100 * $covered / $gap_area}]]
}
if {$gaps == 0} {
    report keepouts 1 "the factor banks abut"
}

# pin sides
set clock_corner_um 100.0
set placed_on {}
set sides {
    south {reg_* rclk rrst_n rst_n test_mode scan_*}
    west {pix_*}
    east {lbl_*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edges {}
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        report pins 0 "$name has no pin"
        continue
    }
    if {$name eq "clk"} {
        set distance [microns [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]]
        report pins [expr {[llength $edges] > 0 && [lindex $edges 0] in {south west} && $distance <= $clock_corner_um}] \
            [format "clk on the %s edge, %.1f um from the south-west corner" [join $edges /] $distance]
        continue
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        report pins 0 "$name has no assigned edge"
    } elseif {$expected ni $edges} {
        report pins 0 "$name is on the [expr {[llength $edges] ? [join $edges /] : {inside}}] edge, not the $expected"
    } else {
        dict incr placed_on $expected
    }
}
dict for {side count} $placed_on {
    report pins 1 "$count pins on the $side edge"
}

# macro rows
set top_margin_um 10.0
foreach inst $factor_banks {
    set box [$inst getBBox]
    set gap [microns [expr {[$core yMax] - [$box yMax]}]]
    report macros [expr {[$inst getOrient] eq "R0" && $gap <= $top_margin_um}] \
        [format "factor bank %s in %s, %.1f um below the core top" [$inst getName] [$inst getOrient] $gap]
}

set rows {}
foreach inst $train_banks {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set levels [lsort -integer [dict keys $rows]]
report macros [expr {[llength $levels] == 2}] "training banks in [llength $levels] rows"
foreach level $levels orient {MX R0} {
    foreach inst [dict get $rows $level] {
        report macros [expr {[$inst getOrient] eq $orient}] \
            [format "training bank %s in %s at y %.1f um, row wants %s" [$inst getName] [$inst getOrient] \
                [microns $level] $orient]
    }
}
set lowest [microns [expr {[lindex $levels 0] - [$core yMin]}]]
report macros [expr {$lowest <= $top_margin_um}] [format "lower training row %.1f um above the core bottom" $lowest]

# routing layers
set allowed {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq "Metal1"} {
        set inside 1
    }
    if {$inside} {
        lappend allowed [$layer getName]
    }
    if {[$layer getName] eq "TopMetal1"} {
        set inside 0
    }
}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_SUPPLY_LAYER} {
    set layer [require_env $setting]
    report layers [expr {$layer in $allowed}] "$setting is $layer"
}

set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                dict set above "pin [$bterm getName]" [[$box getTechLayer] getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $allowed} {
                dict set above "supply wire of [$net getName]" [$layer getName]
            }
        }
    }
}
dict for {what layer} $above {
    report layers 0 "$what on $layer"
}
if {[dict size $above] == 0} {
    report layers 1 "no pin or supply wire above TopMetal1"
}

# scan chains
# Returns the input port or the cell pin behind a net, looking through buffers from port buffering and repair.
proc source_of {net} {
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            error "nothing connected"
        }
        if {[dict exists $seen [$net getId]]} {
            error "a loop of buffers at net [$net getName]"
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            error "net [$net getName] with [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        # buffers and the hold repair's delay cells on a routed database
        if {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# clock port of a flop, through clock buffers and clock gates
proc clock_port {net} {
    if {[catch {source_of $net} source]} {
        return "no clock port ($source)"
    }
    lassign $source kind driver
    if {$kind eq "port"} {
        return $driver
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$driver getMTerm] getName] eq "GCLK"} {
        return [clock_port [[$inst findITerm CLK] getNet]]
    }
    return "[$inst getName] ([[$inst getMaster] getName])"
}

proc few {names} {
    set shown [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append shown " and [expr {[llength $names] - 3}] more"
    }
    return $shown
}

# A spare flop is left out while every signal input of it is on a tie-low cell, which is how the spare report
# wants an unused spare. A spare that a change has put to use is judged like any other flop.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]
        }
    }
    return 0
}

proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {![tied_low $iterm]} {
            return 0
        }
    }
    return 1
}

set scan_flops {}
set spare_flops 0
set used_spares {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        if {[unused_spare $inst]} {
            incr spare_flops
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            lappend used_spares [$inst getName]
        }
        dict set scan_flops [$inst getName] $inst
    }
}
if {$spare_flops} {
    puts "note: $spare_flops unused spare flops left out"
}
if {[llength $used_spares]} {
    puts "note: spare flops in use, judged as scan flops: [llength $used_spares] ([few $used_spares])"
}

# A database from before scan insertion, such as the ports-and-banks floorplan, is checked for having no chain at all.
set scan_chains stitched
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    set scan_chains $::env(SCAN_CHAINS)
}
if {$scan_chains eq "none"} {
    if {[dict size $scan_flops] == 0} {
        report chains 1 "no scan flop, as SCAN_CHAINS=none requires"
    } else {
        report chains 0 "[dict size $scan_flops] scan flops, but SCAN_CHAINS=none requires none"
    }
} elseif {$scan_chains ne "stitched"} {
    report chains 0 "SCAN_CHAINS is $scan_chains, not stitched or none"
} else {
    set failures_before_chains $failures
    set chain_domains {clk clk clk clk clk clk clk rclk}
    set chain_of {}
    set lengths {}
    set clock_of_net {}
    set walked 1

    # walk from scan_out back to scan_in
    for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            report chains 0 "chain $chain has no scan_out port"
            set walked 0
            continue
        }
        set net [$port getNet]
        set from "scan_out\[$chain\]"
        set members {}
        set problem ""
        while {1} {
            if {[catch {source_of $net} source]} {
                set problem "breaks at $from, $source"
                break
            }
            lassign $source kind driver
            if {$kind eq "port"} {
                if {$driver ne "scan_in\[$chain\]"} {
                    set problem "reaches port $driver from $from"
                }
                break
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {![dict exists $scan_flops $name] || [[$driver getMTerm] getName] ne "Q"} {
                set problem "meets [[$driver getMTerm] getName] of $name ([[$inst getMaster] getName]) at $from"
                break
            }
            if {[dict exists $members $name]} {
                set problem "loops back to $name after [dict size $members] flops"
                break
            }
            if {[dict exists $chain_of $name]} {
                set problem "joins chain [dict get $chain_of $name] at $name"
                break
            }
            dict set members $name 1
            dict set chain_of $name $chain
            set net [[$inst findITerm SCD] getNet]
            set from "SCD of $name"
        }
        lappend lengths [dict size $members]
        if {$problem ne ""} {
            report chains 0 "chain $chain $problem"
            set walked 0
            continue
        }
        if {[dict size $members] == 0} {
            report chains 0 "chain $chain holds no flop"
            continue
        }

        set domain [lindex $chain_domains $chain]
        set outsiders {}
        dict for {name unused} $members {
            set clock [[[dict get $scan_flops $name] findITerm CLK] getNet]
            set key [expr {$clock eq "NULL" ? "NULL" : [$clock getId]}]
            if {![dict exists $clock_of_net $key]} {
                dict set clock_of_net $key [expr {$clock eq "NULL" ? "no clock net" : [clock_port $clock]}]
            }
            if {[dict get $clock_of_net $key] ne $domain} {
                lappend outsiders "$name ([dict get $clock_of_net $key])"
            }
        }
        if {[llength $outsiders]} {
            report chains 0 "chain $chain holds flops outside $domain,\
                [llength $outsiders] of [dict size $members]: [few $outsiders]"
        }

        # The flop on scan_out comes first in the walk. sync_2ff and reset_sync name their registers
        # stage1, stage2 and so on.
        set last [lindex [dict keys $members] 0]
        if {[regexp {stage\d_reg(\\?\[\d+\\?\])?$} $last]} {
            report chains 0 "chain $chain ends on the synchronizer stage $last"
        }
    }

    # A database after a functional ECO states its chain lengths, since new registers join the chain of their
    # band, and the bands then differ by more than one flop.
    set clk_lengths [lrange $lengths 0 6]
    if {[info exists ::env(CHAIN_LENGTHS)] && $::env(CHAIN_LENGTHS) ne ""} {
        if {$walked && $lengths ne $::env(CHAIN_LENGTHS)} {
            report chains 0 "chain lengths [join $lengths { }], where the ECO states $::env(CHAIN_LENGTHS)"
        }
    } elseif {$walked && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
        report chains 0 "clk chains 0 to 6 range from [tcl::mathfunc::min {*}$clk_lengths] to\
            [tcl::mathfunc::max {*}$clk_lengths] flops"
    }

    set loose [lmap name [dict keys $scan_flops] {expr {[dict exists $chain_of $name] ? [continue] : $name}}]
    if {[dict size $scan_flops] == 0} {
        report chains 0 "no scan flop in the database"
    } elseif {[llength $loose]} {
        report chains 0 "[llength $loose] of [dict size $scan_flops] scan flops on no chain: [few $loose]"
    }

    if {$failures == $failures_before_chains} {
        report chains 1 "[llength $chain_domains] chains, lengths [join $lengths { }], [dict size $scan_flops] scan flops"
    }

    # scan enable
    set enable_of_net {}
    set off_enable {}
    dict for {name inst} $scan_flops {
        set net [[$inst findITerm SCE] getNet]
        set key [expr {$net eq "NULL" ? "NULL" : [$net getId]}]
        if {![dict exists $enable_of_net $key]} {
            dict set enable_of_net $key [expr {![catch {source_of $net} source] && $source eq {port scan_en}}]
        }
        if {![dict get $enable_of_net $key]} {
            lappend off_enable $name
        }
    }
    if {[llength $off_enable]} {
        report chains 0 "SCE pins off scan_en, [llength $off_enable] of [dict size $scan_flops]: [few $off_enable]"
    } elseif {[dict size $scan_flops]} {
        report chains 1 "[dict size $scan_flops] SCE pins on scan_en"
    }
}

if {$failures} {
    puts "FAIL floorplan: [file tail [require_env DB]] (failed items: $failures)"
    exit 1
}
puts "PASS floorplan: [file tail [require_env DB]]"
