source scripts/checks.tcl
set check "spares"

set db_path [input_file DB]
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$db_path holds no block"
}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL spares: $message"
    incr failures
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc few {names} {
    set shown [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append shown " and [expr {[llength $names] - 3}] more"
    }
    return $shown
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place {point} {
    lassign $point x y
    return [format "x %.1f y %.1f um" [microns $x] [microns $y]]
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# settings
set kinds [optional_env SPARE_KINDS ""]
if {[llength $kinds] == 0} {
    give_up "SPARE_KINDS is not set"
}
set reach [to_dbu [setting SPARE_REACH 150]]
set unit_reach [to_dbu [setting SPARE_UNIT_REACH 50]]
set units [optional_env SPARE_UNITS ""]
set tie_master [optional_env SPARE_TIE_MASTER sg13g2_tielo]
set tie_fanout [setting SPARE_TIE_FANOUT 8]

set kind_master [dict create]
set kind_count [dict create]
set cluster_inputs 0
set widest 0
foreach entry $kinds {
    if {[llength [split $entry :]] != 3} {
        give_up "SPARE_KINDS entry $entry is not kind:master:count"
    }
    lassign [split $entry :] kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        give_up "SPARE_KINDS entry $entry names no master of the kit or no count"
    }
    dict set kind_master $kind $master_name
    dict set kind_count $kind $count
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    incr cluster_inputs [expr {$inputs * $count}]
    set widest [expr {max($widest, $inputs)}]
}

# one tie cell for each 8 inputs, and at least one for each input of the widest cell, since no two inputs of a
# cell share a tie net
dict set kind_master tielo $tie_master
dict set kind_count tielo [expr {max(($cluster_inputs + $tie_fanout - 1) / $tie_fanout, $widest)}]

# spares used by ECO 2
set used [dict create]
set used_mode [expr {[info exists ::env(USED)] && $::env(USED) ne ""}]
if {$used_mode} {
    set channel [open [input_file USED]]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set name [lindex [split $line] 0]
        if {[dict exists $used $name]} {
            give_up "$::env(USED) lists $name twice"
        }
        dict set used $name 1
    }
    close $channel
    puts "used list $::env(USED): [dict size $used] spares"
}

# spare and tie cells by cluster
set clusters [dict create]
set misnamed {}
set spare_area 0.0
set cell_area 0.0
set standard_cells {}
set by_kind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[$master isBlock]} {
        continue
    }
    if {![string match spare_* $name]} {
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + [area $inst]}]
        if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} {
            lappend standard_cells $inst
        }
        continue
    }
    set spare_area [expr {$spare_area + [area $inst]}]
    if {![regexp {^spare_(c\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index] || ![dict exists $kind_master $kind] ||
            [dict get $kind_master $kind] ne [$master getName]} {
        lappend misnamed "$name ([$master getName])"
        continue
    }
    dict lappend clusters $cluster [list $inst $kind]
    dict incr by_kind $kind
}
if {[dict size $clusters] == 0} {
    give_up "no spare cell in $db_path"
}
set clusters [dict create {*}[concat {*}[lmap name [lsort [dict keys $clusters]] {list $name [dict get $clusters $name]}]]]
if {[llength $misnamed]} {
    fail "cells named spare_* outside the kinds of SPARE_KINDS, [llength $misnamed]: [few $misnamed]"
}
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} $name -> kind] || $kind eq "tielo" ||
            ![dict exists $kind_master $kind]} {
        fail "$::env(USED) lists $name, which is no spare cell of $db_path"
        dict unset used $name
    }
}

set spare_count 0
set tie_count 0
dict for {kind count} $by_kind {
    if {$kind eq "tielo"} {
        incr tie_count $count
    } else {
        incr spare_count $count
    }
}
puts "spares in $db_path: $spare_count spare cells and $tie_count tie cells in [dict size $clusters] clusters"
foreach kind [dict keys $kind_master] {
    set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
    puts [format "kind %-6s %-22s %5d" $kind [dict get $kind_master $kind] $count]
}

# ties and open outputs
# A spare input is tied when its net has exactly one driver, the tie cell of its own cluster.
proc tie_driver {net cluster} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    set driver [lindex $drivers 0]
    if {![regexp "^spare_${cluster}_tielo_\\d+\$" [plain [[$driver getInst] getName]]]} {
        return ""
    }
    return $driver
}

proc other_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc connection {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "open"
    }
    if {[$iterm isOutputSignal]} {
        return "[plain [$net getName]] ([other_pins $net] loads)"
    }
    if {[tie_driver $net $cluster] ne ""} {
        return "[plain [$net getName]] (tied)"
    }
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [pin_name $pin] : [continue]}}]
    set drivers [concat $drivers [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]]
    return "[plain [$net getName]] (from [expr {[llength $drivers] ? [join $drivers {, }] : {no driver}}])"
}

# Used spares belong to ECO 2's logic, so only a floating input fails them, or all of their pins left as they were.
set floating {}
set untied {}
set shared {}
set connected {}
set floating_used {}
set still_spare {}
set input_count 0
set output_count 0
set not_kept 0
set unpowered 0
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member inst kind
        if {![$inst isDoNotTouch]} {
            incr not_kept
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unpowered
                break
            }
        }
        if {$kind eq "tielo"} {
            continue
        }
        set name [plain [$inst getName]]
        set inputs [signal_pins $inst INPUT]
        set outputs [signal_pins $inst OUTPUT]
        set cell_floating {}
        set cell_untied {}
        set cell_connected {}
        set cell_nets {}
        foreach iterm $inputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend cell_floating [pin_name $iterm]
            } elseif {[tie_driver $net $cluster] eq ""} {
                lappend cell_untied [pin_name $iterm]
            } elseif {$net in $cell_nets} {
                lappend shared [pin_name $iterm]
            } else {
                lappend cell_nets $net
            }
        }
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && [other_pins $net] > 0} {
                lappend cell_connected [pin_name $iterm]
            }
        }
        if {![dict exists $used $name]} {
            incr input_count [llength $inputs]
            incr output_count [llength $outputs]
            lappend floating {*}$cell_floating
            lappend untied {*}$cell_untied
            lappend connected {*}$cell_connected
            continue
        }
        lappend floating_used {*}$cell_floating
        if {[llength [concat $cell_floating $cell_untied $cell_connected]] == 0} {
            lappend still_spare $name
        }
        set pins [lmap iterm [concat $inputs $outputs] {
            format "%s %s" [[$iterm getMTerm] getName] [connection $iterm $cluster]
        }]
        puts "used $name ([[$inst getMaster] getName]): [join $pins {, }]"
    }
}
set label [expr {$used_mode ? "unused spare" : "spare"}]
if {[llength $floating_used]} {
    fail "inputs of used spares floating, [llength $floating_used]: [few $floating_used]"
}
if {[llength $still_spare]} {
    fail "used spares still tied and open, [llength $still_spare] of [dict size $used]: [few $still_spare]"
}
if {[llength $floating]} {
    fail "$label inputs floating, [llength $floating] of $input_count: [few $floating]"
}
if {[llength $untied]} {
    fail "$label inputs not on their cluster's tie net, [llength $untied] of $input_count: [few $untied]"
}
if {[llength $connected]} {
    fail "$label outputs connected, [llength $connected] of $output_count: [few $connected]"
}
if {[llength $shared]} {
    fail "spare inputs on a tie net that another input of their cell takes, [llength $shared]: [few $shared]"
}
puts "ties: [expr {$input_count - [llength $floating] - [llength $untied]}] of $input_count $label inputs tied"
puts "outputs: [expr {$output_count - [llength $connected]}] of $output_count $label outputs open"
if {$not_kept} {
    puts "note: $not_kept spare and tie cells are not dont_touch"
}
if {$unpowered} {
    fail "$unpowered spare and tie cells have a supply pin on no net"
}

# tie nets within the kit's fanout limit
set crowded {}
set most_loads 0
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member inst kind
        if {$kind ne "tielo"} {
            continue
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads 0
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal] && ([string match spare_* [plain [[$pin getInst] getName]]] ||
                        [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL")} {
                    incr loads
                }
            }
            set most_loads [expr {max($most_loads, $loads)}]
            if {$loads > $tie_fanout} {
                lappend crowded "[plain [$net getName]] ($loads)"
            }
        }
    }
}
if {[llength $crowded]} {
    fail "tie nets over $tie_fanout loads, [llength $crowded] of $tie_count: [few $crowded]"
}
puts "tie nets: at most $most_loads loads (limit $tie_fanout)"

# clusters and their completeness, with used spares counted as gone
set complete [dict create]
set short {}
dict for {cluster members} $clusters {
    set x_min 1e18
    set y_min 1e18
    set x_max -1e18
    set y_max -1e18
    set have [dict create]
    foreach member $members {
        lassign $member inst kind
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        if {![dict exists $used [plain [$inst getName]]]} {
            dict incr have $kind
        }
    }
    set middle [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    set missing {}
    dict for {kind count} $kind_count {
        set found [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
        if {$found < $count} {
            lappend missing "$kind $found of $count"
        }
    }
    set state [expr {[llength $missing] ? "short of [join $missing {, }]" : "complete"}]
    puts [format "cluster %s x %.2f y %.2f um, %d cells, %s" $cluster {*}[lmap v $middle {microns $v}] [llength $members] $state]
    if {[llength $missing]} {
        lappend short "$cluster ([join $missing {, }])"
    } else {
        dict set complete $cluster $middle
    }
}
puts "clusters: [dict size $clusters], [dict size $complete] complete"
if {[llength $short] && !$used_mode} {
    fail "clusters short of a kind, [llength $short] of [dict size $clusters]: [few $short]"
}

# reach of the complete clusters
# With ECO 2's spares used, a distance over its limit is noted and does not fail.
proc reach_verdict {ok message} {
    global used_mode
    if {$ok} {
        puts $message
    } elseif {$used_mode} {
        puts "note: $message, over the limit with the used spares gone"
    } else {
        fail $message
    }
}

proc nearest {point} {
    global complete
    lassign $point x y
    set best ""
    set best_distance 0
    dict for {name middle} $complete {
        lassign $middle cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

if {[dict size $complete] == 0} {
    reach_verdict 0 "no complete cluster"
} else {
    # Cells inside a relief box, which takes no spare, are held to the relief reach instead.
    set relief {}
    foreach {x0 y0 x1 y1} [optional_env SPARE_RELIEF ""] {
        lappend relief [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    }
    set relief_reach [to_dbu [setting SPARE_RELIEF_REACH 250]]
    foreach group {outside inside} {
        set farthest($group) ""
        set largest($group) -1
    }
    foreach inst $standard_cells {
        set point [center $inst]
        lassign $point x y
        set group outside
        foreach box $relief {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set group inside
            }
        }
        set distance [lindex [nearest $point] 1]
        if {$distance > $largest($group)} {
            set largest($group) $distance
            set farthest($group) $inst
        }
    }
    foreach {group limit label} [list outside $reach "" inside $relief_reach " inside a relief box"] {
        if {$farthest($group) eq ""} {
            continue
        }
        set point [center $farthest($group)]
        lassign [nearest $point] cluster distance
        set message [format "largest distance%s %.1f um (limit %.1f um), from %s at %s to cluster %s" $label \
            [microns $distance] [microns $limit] [plain [$farthest($group) getName]] [place $point] $cluster]
        reach_verdict [expr {$distance <= $limit}] $message
    }

    # Each unit's median cell is taken coordinate by coordinate over every cell named for the unit, as the array
    # script places the unit's own cluster.
    foreach unit $units {
        set xs {}
        set ys {}
        foreach inst $standard_cells {
            if {[string first $unit. [plain [$inst getName]]] == 0} {
                lassign [center $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            fail "unit $unit has no cell"
            continue
        }
        set middle [expr {[llength $xs] / 2}]
        set point [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
        lassign [nearest $point] cluster distance
        set message [format "unit %s: median of %d cells at %s, %.1f um from cluster %s (limit %.1f um)" \
            $unit [llength $xs] [place $point] [microns $distance] $cluster [microns $unit_reach]]
        reach_verdict [expr {$distance <= $unit_reach}] $message
    }
}

# area
puts [format "area: %.1f um2 of spare and tie cells, %.2f%% of the %.1f um2 of the other standard cells" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

if {$failures} {
    exit 1
}
set summary "[dict size $clusters] clusters, [expr {$spare_count + $tie_count}] cells"
if {$used_mode} {
    append summary ", [dict size $used] used by ECO 2"
}
puts "PASS spares: $summary"
