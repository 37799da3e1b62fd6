source [file join [file dirname [info script]] .. flow kit.tcl]
package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set in [require_env IN]
set out [require_env OUT]
set reports [require_env REPORTS]
set stage [file rootname [file tail $out]]
file mkdir $reports

set channel [open [require_env PATCH]]
set patch [json::json2dict [read $channel]]
close $channel

read_db $in
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# names without the escapes that the database keeps
proc plain {name} {
    return [string map {\\ {}} $name]
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [plain [$inst getName]] $inst
}
set nets_by_name [dict create]
foreach net [$block getNets] {
    dict set nets_by_name [plain [$net getName]] $net
}
proc find_inst {name} {
    global insts_by_name
    set name [plain $name]
    if {![dict exists $insts_by_name $name]} {
        error "eco1: no instance $name in the database"
    }
    return [dict get $insts_by_name $name]
}
proc find_net {name} {
    global nets_by_name block
    if {![dict exists $nets_by_name $name]} {
        if {![string match eco1_* $name]} {
            error "eco1: no net $name in the database"
        }
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
            error "eco1: net $name could not be created"
        }
        dict set nets_by_name $name $net
    }
    return [dict get $nets_by_name $name]
}
proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco1: no master $name"
    }
    return $master
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    # The repair rounds leave the clock nets dont_touch, which refuses a new pin.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
}

# the base before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]

remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

# netlist patch
# New registers are placed as the scan twins of their synthesized flops, as flow/scan_swap.tcl places every flop.
proc add_cell {cell} {
    global block insts_by_name
    set master [dict get $cell master]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master -> q_only drive]} {
        set master sg13g2_sdfrbp${q_only}_$drive
    }
    # The database keeps the brackets of a flattened register's name escaped, as the base's own registers have
    # them, and a bare bracket would part the name from its parasitics (STA-1650 in the first trial).
    set name [string map {[ \\[ ] \\]} [dict get $cell name]]
    set inst [odb::dbInst_create $block [find_master $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: instance $name could not be created"
    }
    dict set insts_by_name [plain $name] $inst
    dict for {pin net_name} [dict get $cell pins] {
        connect $inst $pin [find_net $net_name]
    }
    return $inst
}
set added {}
set added_registers {}
set register_clocks [dict create]
foreach cell [dict get $patch new_registers] {
    set inst [add_cell $cell]
    lappend added $inst
    lappend added_registers $inst
    dict set register_clocks [$inst getName] [list [dict get $cell unit] [dict get $cell clock_net]]
}
foreach change [dict get $patch reconnections] {
    connect [find_inst [dict get $change instance]] [dict get $change pin] [find_net [dict get $change net]]
}
set removed 0
foreach cell [dict get $patch removed_instances] {
    set name [dict get $cell name]
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    dict unset insts_by_name [plain $name]
    incr removed
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset nets_by_name [plain [$net getName]]
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $added] cells added, [llength $added_registers] of them registers, $removed removed"

# sites of the new cells
# A new cell starts at the centre of the cells that it joins on nets of at most 12 pins (all its nets where it has
# none), and new cells that join only each other follow in later passes. A new register named in ANCHORS starts
# on its anchor register instead (see eco/eco1_flow.mk).
set location [dict create]
foreach {pattern anchor} [setting ANCHORS ""] {
    # a % in both names stands for the same index
    lassign [split $pattern %] prefix suffix
    set matched 0
    foreach inst $added_registers {
        set name [plain [$inst getName]]
        set middle_end [expr {[string length $name] - [string length $suffix] - 1}]
        if {$name eq $pattern} {
            set index ""
        } elseif {[string first % $pattern] >= 0 && [string first $prefix $name] == 0
                  && [string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix
                  && $middle_end >= [string length $prefix]} {
            set index [string range $name [string length $prefix] $middle_end]
        } else {
            continue
        }
        dict set location [$inst getName] [center [find_inst [string map [list % $index] $anchor]]]
        incr matched
    }
    if {$matched == 0} {
        error "eco1: no new register matches the anchor pattern $pattern"
    }
}
proc joined_cells {inst limit} {
    global scan_enable
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $limit} {
            continue
        }
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    return $others
}
proc place_starts {cells} {
    global location cells_before
    for {set pass 0} {$pass < 10} {incr pass} {
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $location $name]} {
                continue
            }
            set others [joined_cells $inst 12]
            if {[llength $others] == 0} {
                set others [joined_cells $inst 100000]
            }
            set xs {}
            set ys {}
            foreach other $others {
                set other_name [$other getName]
                if {[dict exists $cells_before $other_name] || [dict exists $location $other_name]} {
                    lassign [center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                dict set location $name [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
                set master [$inst getMaster]
                lassign [dict get $location $name] x y
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $location [$inst getName]]} {
            error "eco1: [$inst getName] joins no placed cell"
        }
    }
}
foreach inst $added_registers {
    if {[dict exists $location [$inst getName]]} {
        set master [$inst getMaster]
        lassign [dict get $location [$inst getName]] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
place_starts $added_registers

# clock
# A new register joins the leaf net of a register that shares its clock in the new netlist when that net has
# room, since the kit's fanout limit of 8 binds the tree. The others take new leaf buffers of at most 8 sinks,
# each a copy of a sibling leaf's buffer driven from that leaf's own input net, so that they see the same
# stages as the leaf that they copy.
proc leaf_buffer {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "eco1: clock net [$net getName] has no driver"
    }
    return [$driver getInst]
}
# The siblings of a new register are the registers of its unit whose clock comes from the same source, a clock
# port or a clock gate, through buffers only.
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    set start $net
    if {[dict exists $clock_roots [$start getId]]} {
        return [dict get $clock_roots [$start getId]]
    }
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set clock_roots [$start getId] [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "eco1: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            dict set clock_roots [$start getId] [plain [$inst getName]]
            return [plain [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}
set unit_registers [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] && [lsearch -exact $added_registers $inst] < 0
        && [regexp {^([^.]+)\.} $name -> unit]} {
        dict lappend unit_registers $unit $inst
    }
}
set sibling_leaves [dict create]
foreach inst $added_registers {
    set name [$inst getName]
    lassign [dict get $register_clocks $name] unit clock
    set leaves {}
    foreach sibling [dict get $unit_registers $unit] {
        set net [[$sibling findITerm CLK] getNet]
        if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0 && [clock_root $net] eq $clock} {
            lappend leaves $net
        }
    }
    if {[llength $leaves] == 0} {
        error "eco1: no register of $unit is clocked from $clock as $name is"
    }
    dict set sibling_leaves $name $leaves
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc nearest_leaf {inst leaves} {
    set best NULL
    set best_distance 0
    foreach net $leaves {
        set here [distance [center [leaf_buffer $net]] [center $inst]]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    return $best
}

# A register joins a sibling leaf with room whose buffer lies within LEAF_REACH of it.
set leaf_reach [to_dbu [setting LEAF_REACH 50]]
set clock_lines {}
set waiting {}
foreach inst $added_registers {
    set leaves [dict get $sibling_leaves [$inst getName]]
    set roomy [lmap net $leaves {expr {[load_count $net] < 8 ? $net : [continue]}}]
    set net [nearest_leaf $inst $roomy]
    if {$net ne "NULL" && [distance [center [leaf_buffer $net]] [center $inst]] <= $leaf_reach} {
        connect $inst CLK $net
        lappend clock_lines "[plain [$inst getName]] joins [plain [$net getName]]"
    } else {
        lappend waiting $inst
    }
}

set leaf_index 0
set used_parents {}
set new_leaf_buffers {}
set waiting [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
}}} $waiting]
for {set first 0} {$first < [llength $waiting]} {incr first 8} {
    set group [lrange $waiting $first [expr {$first + 7}]]
    set xs [lmap inst $group {lindex [center $inst] 0}]
    set ys [lmap inst $group {lindex [center $inst] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    # sibling leaf nearest to the group whose input net has room
    set best NULL
    set best_distance 0
    foreach net [dict get $sibling_leaves [[lindex $group 0] getName]] {
        set buffer [leaf_buffer $net]
        set parent [[$buffer findITerm A] getNet]
        if {$parent eq "NULL" || [load_count $parent] >= 8 || [lsearch -exact $used_parents $parent] >= 0} {
            continue
        }
        set here [distance [center $buffer] $middle]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no sibling leaf of [[lindex $group 0] getName] has room on its input net"
    }
    set sibling [leaf_buffer $best]
    set parent [[$sibling findITerm A] getNet]
    lappend used_parents $parent

    set name eco1_clock_leaf_$leaf_index
    set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
    dict set insts_by_name $name $buffer
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    connect $buffer A $parent
    connect $buffer X $leaf
    foreach inst $group {
        connect $inst CLK $leaf
    }
    $buffer setLocation [expr {round([lindex $middle 0])}] [expr {round([lindex $middle 1])}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend new_leaf_buffers $buffer
    lappend clock_lines "$name ([[$sibling getMaster] getName]), [llength $group] sinks, copy of [plain [$sibling getName]]\
        on [plain [$parent getName]]"
    incr leaf_index
}
foreach inst $added_registers {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        error "eco1: [$inst getName] has no clock"
    }
}

# scan
# Each new register joins the clk chain of its band, the chain whose registers span its x position, next to the
# chain register nearest to it. Registers that join one chain at one place follow each other nearest first.
set order_file [require_env SCAN_ORDER]
set channel [open $order_file]
set chains [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 3} {
        error "eco1: unparsed line in $order_file: $line"
    }
    lassign $line chain index name
    dict lappend chains $chain $name
}
close $channel
# chains 0 to 6 hold the clk bands from west to east, and chain 7 the rclk registers (flow/scan_stitch.tcl)
set ranges [dict create]
set clk_chains {}
dict for {chain names} $chains {
    if {$chain == 7} {
        continue
    }
    set xs [lmap name $names {lindex [center [find_inst $name]] 0}]
    dict set ranges $chain [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    lappend clk_chains $chain
}

set joining [dict create]
foreach inst $added_registers {
    lassign [center $inst] x y
    set chosen ""
    set chosen_gap 0
    foreach chain $clk_chains {
        lassign [dict get $ranges $chain] low high
        set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$chosen eq "" || $gap < $chosen_gap} {
            set chosen $chain
            set chosen_gap $gap
        }
    }
    dict lappend joining $chosen $inst
}

set scan_lines {}
dict for {chain newcomers} $joining {
    set names [dict get $chains $chain]
    # nearest chain register to the newcomers' centre
    set xs [lmap inst $newcomers {lindex [center $inst] 0}]
    set ys [lmap inst $newcomers {lindex [center $inst] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set after -1
    set after_distance 0
    for {set index 0} {$index < [llength $names]} {incr index} {
        set here [distance [center [find_inst [lindex $names $index]]] $middle]
        if {$after < 0 || $here < $after_distance} {
            set after $index
            set after_distance $here
        }
    }
    # nearest-first walk from that register
    set walk {}
    set position [center [find_inst [lindex $names $after]]]
    set left $newcomers
    while {[llength $left] > 0} {
        set best 0
        for {set index 1} {$index < [llength $left]} {incr index} {
            if {[distance [center [lindex $left $index]] $position] < [distance [center [lindex $left $best]] $position]} {
                set best $index
            }
        }
        set inst [lindex $left $best]
        lappend walk $inst
        set position [center $inst]
        set left [lreplace $left $best $best]
    }

    # The newcomers take the link into the next register, hold buffers and all, and the next register takes
    # the last newcomer's output.
    set next_name [expr {$after + 1 < [llength $names] ? [lindex $names [expr {$after + 1}]] : ""}]
    if {$next_name ne ""} {
        set link [[[find_inst $next_name] findITerm SCD] getNet]
    } else {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set link [$port getNet]
    }
    foreach inst $walk {
        connect $inst SCD $link
        set link [[$inst findITerm Q] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan_q"]
            connect $inst Q $link
        }
    }
    if {$next_name ne ""} {
        connect [find_inst $next_name] SCD $link
    } else {
        $port disconnect
        $port connect $link
    }
    set walk_names [lmap inst $walk {plain [$inst getName]}]
    dict set chains $chain [linsert $names [expr {$after + 1}] {*}$walk_names]
    lappend scan_lines "chain $chain: [llength $walk] registers after [lindex $names $after],\
        [llength $names] to [llength [dict get $chains $chain]] flops"
}

# scan enable
# Each new register takes the scan_en leaf net of the nearest chain register whose net has room. The repair
# rounds after this stage split a net that still goes over the fanout limit.
foreach inst $added_registers {
    set best NULL
    set best_distance 0
    dict for {chain names} $chains {
        foreach name $names {
            set other [find_inst $name]
            if {[lsearch -exact $added_registers $other] >= 0} {
                continue
            }
            set net [[$other findITerm SCE] getNet]
            if {$net eq "NULL" || [load_count $net] >= 8} {
                continue
            }
            set here [distance [center $other] [center $inst]]
            if {$best eq "NULL" || $here < $best_distance} {
                set best $net
                set best_distance $here
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no scan_en leaf net has room for [$inst getName]"
    }
    connect $inst SCE $best
}

set channel [open $reports/scan_chains_order.txt w]
dict for {chain names} $chains {
    set index 0
    foreach name $names {
        puts $channel "$chain $index $name"
        incr index
    }
}
close $channel

# legalization
# Every cell of the base is locked, and each new cell must find a site within 50 um of its start. The registers
# and clock buffers, the largest new cells, take their sites before the gates exist. With all new cells in one
# pass, a register of the reject count went 53 um from its start.
set reach [to_dbu [setting MAX_DISPLACEMENT 50]]
set starts [dict create]
proc legalize {cells} {
    global starts
    foreach inst $cells {
        dict set starts [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
legalize $added

# gates
set gates {}
foreach cell [dict get $patch added_cells] {
    lappend gates [add_cell $cell]
}
place_starts $gates
legalize $gates
set added [concat $added $gates]

# repeaters
# A repeater is a cell that the change itself does not need. Each entry of REPEATERS (eco/eco1_flow.mk) gives,
# comma-separated, the repeater's name, its output net, the net that it taps, the load pin that it takes over,
# its master and its start in um, and it is legalized within the same reach as the gates. The one in use keeps
# the flight's transition limit on u_train_accum.bank[0].rdata_q[11], which the flight's rounds reroute beside a
# long Metal5 net and cannot repair (record "ECO 1", section Flight transition with ECO 1).
set repeaters {}
foreach entry [setting REPEATERS ""] {
    set fields [split $entry ,]
    if {[llength $fields] != 7} {
        error "eco1: repeater entry $entry has [llength $fields] fields, not 7"
    }
    lassign $fields name out_net in_net load master x y
    set rep [odb::dbInst_create $block [find_master $master] $name]
    if {$rep eq "NULL"} {
        error "eco1: instance $name could not be created"
    }
    dict set insts_by_name $name $rep
    set rep_out [find_net $out_net]
    connect $rep A [find_net $in_net]
    connect $rep X $rep_out
    if {![regexp {^(.+)/([^/]+)$} $load -> load_inst load_pin]} {
        error "eco1: repeater load $load is not an instance pin"
    }
    connect [find_inst $load_inst] $load_pin $rep_out
    $rep setLocation [to_dbu $x] [to_dbu $y]
    $rep setPlacementStatus PLACED
    legalize [list $rep]
    lappend repeaters $rep
}
set added [concat $added $repeaters]

# spare cells
source [file join [file dirname [info script]] spares.tcl]

set largest_move 0
set largest_name ""
set far {}
dict for {name start} $starts {
    set inst [find_inst $name]
    set moved [distance [$inst getLocation] $start]
    if {$moved > $largest_move} {
        set largest_move $moved
        set largest_name $name
    }
    if {$moved > $reach} {
        lappend far "$name [format %.1f [microns $moved]] um"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        $inst setPlacementStatus [lindex [dict get $cells_before $name] 4]
    } else {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
if {[llength $far] > 0} {
    error "eco1: [llength $far] new cells beyond [microns $reach] um of their starts: [join $far {, }]"
}

# unchanged cells moved
set unchanged_moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend unchanged_moved $name
        }
    }
}

# routing
# Nets whose pins changed lose their wires, and the upper clock levels are routed afresh from their guides, as in
# the repair rounds (flow/eco.tcl).
set touched {}
set added_names [lmap inst $added {$inst getName}]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
set upper_rule [$block findNonDefaultRule clock_upper]
foreach net [$block getNets] {
    if {$upper_rule ne "NULL" && [$net getNonDefaultRule] eq $upper_rule && $net ni $touched} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [llength $touched] nets to route"

# The incremental route may end with overflow, and the detailed router then decides.
set congestion $reports/${stage}_congestion.rpt
file delete $congestion
tee -variable global_log [list global_route -end_incremental -allow_congestion -congestion_report_file $congestion \
    -verbose]
set overflow unknown
foreach line [split $global_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow eq "unknown"} {
    error "eco1: the incremental global route printed no congestion total"
}

# The router writes no congestion report for an incremental route, and the guides carry their congestion only
# once the detailed router has read them, which it refuses to route (DRT-0352). The congested guides are then
# listed, net, layer and box in um, as the stage's congestion report.
proc congested_guides {path} {
    global block
    set channel [open $path w]
    set count 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set box [$guide getBox]
                puts $channel [format "%s %s %.2f %.2f %.2f %.2f" [$net getName] [[$guide getLayer] getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                incr count
            }
        }
    }
    close $channel
    return $count
}

set router_log ""
proc route_details {} {
    global reports stage router_log congestion
    if {[catch {tee -variable router_log [list detailed_route -output_drc $reports/${stage}_drc.rpt \
            -drc_report_iter_step 5 -droute_end_iter [setting ROUTE_END_ITERATION 64] -verbose 1]} message]} {
        if {[string match *DRT-0352* $message] && ![file exists $congestion]} {
            set count [congested_guides $congestion]
            error "detailed route refused $count congested guides, listed in $congestion"
        }
        error "detailed route failed: $message"
    }
}
route_details
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    check_placement -verbose
    route_details
}
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
set violations unknown
foreach line [split $router_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out

# summary
set by_unit [dict create]
foreach inst $added {
    set name [plain [$inst getName]]
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> unit] ? $unit : "clock tree"}]
    if {$inst in $repeaters} {
        set unit repeaters
    }
    foreach cell [concat [dict get $patch added_cells] [dict get $patch new_registers]] {
        if {[dict get $cell name] eq $name} {
            set unit [dict get $cell unit]
        }
    }
    dict incr by_unit $unit
}
set lines [list \
    "route_violations $violations" \
    "antenna_violations $antennas" \
    "global_route_overflow $overflow" \
    "cells_added [llength $added]" \
    "registers_added [llength $added_registers]" \
    "clock_leaf_buffers_added [llength $new_leaf_buffers]" \
    "cells_removed $removed" \
    "reconnections [llength [dict get $patch reconnections]]" \
    "unchanged_cells_moved [llength $unchanged_moved]" \
    "largest_new_cell_move_um [format %.2f [microns $largest_move]] $largest_name" \
    "nets_routed [llength $touched]"]
dict for {unit count} $by_unit {
    lappend lines "added_in $unit $count"
}
set lines [concat $lines $spare_summary]
foreach line [concat $clock_lines $scan_lines] {
    lappend lines "note $line"
}
set channel [open $reports/$stage.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$violations ne "0" || $antennas != 0} {
    file rename -force $out [file rootname $out]_rejected.odb
    error "detailed route left $violations violations and $antennas antenna violations; the database is kept as\
        [file rootname $out]_rejected.odb"
}
if {[llength $unchanged_moved] > 0} {
    file rename -force $out [file rootname $out]_rejected.odb
    error "[llength $unchanged_moved] unchanged cells moved: [lrange $unchanged_moved 0 9]"
}
