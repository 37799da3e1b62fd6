source [file join [file dirname [info script]] kit.tcl]

set sdc constraints/gunnison_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}

set reports build/gunnison/reports
if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
}
file mkdir $reports

set out [require_env OUT]
set tree_out [file join [file dirname $out] 4_1_tree.odb]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc scene_slack {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]]
}

proc scene_tns {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]]
}

# clock leaves: the driver, the register and SRAM clock pins it drives, and their latest arrival
proc clock_leaves {net} {
    set leaves {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set sinks {}
    foreach {iterm kind} [clock_loads $net] {
        if {$kind in {buffer gate}} {
            lappend leaves {*}[clock_leaves [clock_output [$iterm getInst]]]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] && $driver ne ""} {
        set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {
            get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
        }]]
        lappend leaves [list $driver $sinks $latest]
    }
    return $leaves
}

# Moves the sinks behind a new buffer beside their driver, of the driver's own size.
proc delay_leaf {driver sinks name} {
    set block [ord::get_db_block]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_4]
    }
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

# timing repair against the built tree
# It runs in a session of its own on the tree's checkpoint. In the session that built the tree, a second read
# of the SDC crashes in set_load on the supply ports (signal 11), and repair_design then stops with ORD-2018.
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
    read_db $tree_out
    read_corners
    set ::clock_tree_built 1
    read_sdc $sdc
    repair_transition_limit
    set_max_transition 0.5 -clock_path [all_clocks]

    # As in placement, the test controls stay free, so that repair reaches the scan_en net and its buffers.
    unset_case_analysis [get_ports {test_mode scan_en}]
    estimate_parasitics -placement

    set summary [list \
        "tree_setup_wns_ns [scene_slack max slow]" \
        "tree_setup_tns_ns [scene_tns max slow]" \
        "tree_hold_wns_ns [scene_slack min fast]"]

    # latency balancing
    # The gated registers sit behind a gate and a tree of their own, and trail the free registers and SRAMs by
    # 0.3 to 0.5 ns. Every leaf net whose sinks clock earlier than the window below the latest leaf therefore
    # gets a buffer of its driver's size ahead of those sinks, once a round. The buffer stands at the driver, so
    # the leaf wire and its slew stay as they were.
    set balance_window 0.30
    set balance_rounds 5
    set block [ord::get_db_block]
    set clock_port_net [[$block findBTerm clk] getNet]
    set balance_buffers 0
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set leaves [clock_leaves $clock_port_net]
        set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 2}]]
        set early {}
        foreach leaf $leaves {
            if {[lindex $leaf 2] < $latest - $balance_window} {
                lappend early $leaf
            }
        }
        puts [format "balance round %d: %d leaf nets, latest %.3f ns, %d earlier than %.3f ns" $round \
            [llength $leaves] $latest [llength $early] [expr {$latest - $balance_window}]]
        if {[llength $early] == 0} {
            break
        }
        foreach leaf $early {
            lassign $leaf driver sinks
            delay_leaf $driver $sinks balance_${round}_$balance_buffers
            incr balance_buffers
        }
        estimate_parasitics -placement
    }
    lappend summary "balance_buffers $balance_buffers"

    # The gate copies share their enables, which now fan out past the limit of 8.
    repair_design

    set hold_margin 0.05
    if {[info exists ::env(HOLD_MARGIN)]} {
        set hold_margin $::env(HOLD_MARGIN)
    }
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    lappend summary \
        "setup_wns_ns [scene_slack max slow]" \
        "setup_tns_ns [scene_tns max slow]" \
        "hold_wns_ns [scene_slack min fast]" \
        "hold_tns_ns [scene_tns min fast]"

    set channel [open $reports/4_cts.txt w]
    puts $channel [join $summary \n]
    close $channel
    puts [join $summary \n]

    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/4_cts_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/4_cts_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
    report_design_area > $reports/4_cts_area.rpt

    write_db $out
    exit
}

read_db [require_env IN]
read_corners
read_sdc $sdc

set block [ord::get_db_block]

# floorplan from the macros
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set factor_boxes {}
set lower_boxes {}
set upper_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend macro_boxes $corners
    if {$master eq $factor_master} {
        lappend factor_boxes $corners
    } elseif {[$inst getOrient] eq "MX"} {
        lappend lower_boxes $corners
    } else {
        lappend upper_boxes $corners
    }
}
if {[llength $factor_boxes] == 0 || [llength $lower_boxes] == 0 || [llength $upper_boxes] == 0} {
    error "expected a factor bank row and two training bank rows"
}

proc edge {boxes index reduce} {
    return [tcl::mathfunc::$reduce {*}[lmap box $boxes {lindex $box $index}]]
}

set factor_bottom [edge $factor_boxes 1 min]
set channel_y [expr {([edge $lower_boxes 3 max] + [edge $upper_boxes 1 min]) / 2}]

# Buffers keep this far from a macro, clear of its 5 um halo.
set clearance 8.0

proc over_macro {x y} {
    global macro_boxes clearance
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
            return 1
        }
    }
    return 0
}

# Moves a point up or down to the nearest place clear of every macro.
proc clear_of_macros {x y} {
    global core_bottom core_top
    for {set step 0.0} {$step < $core_top - $core_bottom} {set step [expr {$step + 2.0}]} {
        foreach candidate [list [expr {$y - $step}] [expr {$y + $step}]] {
            if {$candidate > $core_bottom + 5 && $candidate < $core_top - 5 && ![over_macro $x $candidate]} {
                return [list $x $candidate]
            }
        }
    }
    error [format "no place clear of the macros above or below (%.1f, %.1f)" $x $y]
}

set site_width 0.48
set row_height 3.78

proc add_buffer {name master x y input} {
    global block core_bottom site_width row_height
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# sinks
set clock_net [$block findNet clk]
set registers {}
set gates {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        error "clk is driven inside the block by [[$iterm getInst] getName]"
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match *gcp* [$master getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
puts "clk sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins"
if {[llength $registers] == 0} {
    error "clk reaches no registers"
}

# gated branches
# A gate ahead of a few hundred registers needs three buffer levels behind it, and its registers then trail
# the free ones by about 0.4 ns. Each gate is therefore copied once for every 32 registers within 120 um, beside
# them, and the tree builder hangs the copies higher up the tap trees by the insertion delay of their own trees.
# Wider groups left leaf wires of 240 um behind a copy and a 0.5 ns tail at the slow corner.
set gate_group 32
set gate_extent 120.0
set gated_nets {}
foreach iterm $gates {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        error "clock gate [$gate getName] drives nothing"
    }
    set sinks {}
    set gated_srams {}
    foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend gated_srams $load
        } else {
            lappend sinks $load
        }
    }

    # An SRAM behind the gate gets a copy of its own beside the clock pin.
    set groups {}
    set places {}
    if {[llength $sinks]} {
        foreach group [bisect $sinks $gate_group $gate_extent] {
            lappend groups $group
            lappend places [centroid $group]
        }
    }
    foreach load $gated_srams {
        lappend groups [list $load]
        lappend places [clear_of_macros {*}[location $load]]
    }

    lassign [lindex $places 0] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    move_sinks [lindex $groups 0] $gated_net
    lappend gated_nets $gated_net
    set copies 1
    foreach group [lrange $groups 1 end] place [lrange $places 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$copies]
        lassign $place x y
        $copy setLocation [to_dbu $x] [to_dbu $y]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$gated_net getName]_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        move_sinks $group $copy_net
        lappend gated_nets $copy_net
        lappend gates [$copy findITerm CLK]
        incr copies
    }
    puts "[$gate getName]: [llength $sinks] registers, [llength $gated_srams] SRAMs, $copies gates"
}
puts "gated branches: [llength $gates] gates"

# SRAM clock pins
# Each SRAM pin gets a leaf buffer beside it, which the tree builder treats like any register, so the SRAM is
# clocked with the registers rather than on a macro tree ahead of them.
set sram_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set sram_leaves {}
foreach iterm $sram_pins {
    lassign [clear_of_macros {*}[location $iterm]] x y
    set index [llength $sram_leaves]
    $iterm disconnect
    $iterm connect [add_buffer clk_sram_leaf_$index $sram_leaf_master $x $y $clock_net]
    lappend sram_leaves [[$block findInst clk_sram_leaf_$index] findITerm A]
    puts [format "%s clock leaf at (%.1f, %.1f)" [[$iterm getInst] getName] $x $y]
}

# trunk and H-tree
# The output pins of these buffers are kept, because the nets behind them get the upper layers' rule once the tool
# has built the local trees.
set upper_outputs {}
proc add_upper_buffer {name master x y input} {
    global block upper_outputs
    set net [add_buffer $name $master $x $y $input]
    lappend upper_outputs [[$block findInst $name] findITerm X]
    return $net
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# Buffers are spread evenly along a path of (x y) points, none further apart than max_span, and none on a macro.
set max_span 600.0
proc buffer_path {prefix points input} {
    global max_span buffer_master
    set length 0.0
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {int(ceil($length / $max_span))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set target [expr {$length * $index / $count}]
        set walked 0.0
        foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
            set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$walked + $span >= $target - 1e-6} {
                set fraction [expr {$span > 0 ? ($target - $walked) / $span : 0}]
                set x [expr {$x1 + ($x2 - $x1) * $fraction}]
                set y [expr {$y1 + ($y2 - $y1) * $fraction}]
                break
            }
            set walked [expr {$walked + $span}]
        }
        if {[over_macro $x $y]} {
            error [format "trunk buffer %s_%d would sit on a macro at (%.1f, %.1f)" $prefix $index $x $y]
        }
        set net [add_upper_buffer ${prefix}_$index $buffer_master $x $y $net]
        puts [format "%s_%d at (%.1f, %.1f)" $prefix $index $x $y]
    }
    return $net
}

set clock_pin [$block findBTerm clk]
lassign [middle [$clock_pin getBBox]] pin_x pin_y
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
if {[over_macro $centre_x $centre_y]} {
    error "the die centre lies on a macro"
}

# A root buffer beside the pin keeps the port net short. The trunk then runs up to the training channel, along it
# and up over the upper training row to the die centre.
set root_net [add_upper_buffer clk_root $buffer_master $pin_x [expr {$core_bottom + 2}] $clock_net]
set channel_start_x [expr {$pin_x + 10}]
set centre_net [buffer_path clk_trunk [list $channel_start_x $core_bottom $channel_start_x $channel_y \
    $centre_x $channel_y $centre_x $centre_y] $root_net]

# quadrant sinks
foreach quadrant {west_north east_north west_south east_south} {
    dict set quadrant_sinks $quadrant {}
}
foreach iterm [concat $registers $gates $sram_leaves] {
    lassign [location $iterm] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set level [expr {$y < $centre_y ? "south" : "north"}]
    dict lappend quadrant_sinks ${side}_$level $iterm
}

# Each tap lies on its quadrant's vertical leg at the height of its sinks' centroid, moved off any macro.
set core_width [expr {$core_right - $core_left}]
set branch_x [dict create \
    west [expr {$core_left + $core_width / 4}] \
    east [expr {$core_left + 3 * $core_width / 4}]]
set tap_nets {}
foreach side {west east} {
    set x [dict get $branch_x $side]
    set branch_net [add_upper_buffer clk_branch_$side $buffer_master $x $centre_y $centre_net]
    puts [format "clk_branch_%s at (%.1f, %.1f)" $side $x $centre_y]
    foreach level {north south} {
        set sinks [dict get $quadrant_sinks ${side}_$level]
        if {[llength $sinks] == 0} {
            continue
        }
        set tap_y [lindex [centroid $sinks] 1]
        if {$level eq "north"} {
            set tap_y [expr {min(max($tap_y, $centre_y), $factor_bottom)}]
        } else {
            set tap_y [expr {min($tap_y, $centre_y)}]
        }
        lassign [clear_of_macros $x $tap_y] tap_x tap_y
        set tap_net [add_upper_buffer clk_tap_${side}_$level $tap_master $tap_x $tap_y $branch_net]
        move_sinks $sinks $tap_net
        lappend tap_nets $tap_net
        puts [format "clk_tap_%s_%s at (%.1f, %.1f), %d sinks" $side $level $tap_x $tap_y [llength $sinks]]
    }
}

# local trees
set rclk_net [$block findNet rclk]
set tree_nets [concat $tap_nets $gated_nets]
if {$rclk_net ne "NULL"} {
    lappend tree_nets $rclk_net
}

# Dummy loads stay off because the tree builder finds
# no layout for them with two corners loaded (CTS-0118). The tree's own spacing rule kept global routing in
# extra iterations for eleven minutes on Metal5 and TopMetal1, so none is applied.
configure_cts_characterization -max_slew 0.4
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# The tool can leave a root with more than 8 loads (16 on the rclk tree), so such nets are split behind buffers.
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
        continue
    }
    foreach group [bisect $loads 8] {
        lassign [centroid $group] x y
        move_sinks $group [add_buffer clk_split_$split_index $tap_master $x $y $net]
        incr split_index
    }
    puts "[$net getName]: [llength $loads] loads split behind buffers"
}

# upper levels
# The trunk, the H-tree and the tap nets take Metal5 at twice the minimum width and spacing. The global-route
# stage finds them by this rule and holds them to Metal5 and TopMetal1.
create_ndr -name clock_upper -width {Metal5 0.40} -spacing {Metal5 0.42}
set upper_rule [$block findNonDefaultRule clock_upper]
foreach iterm $upper_outputs {
    [$iterm getNet] setNonDefaultRule $upper_rule
}
puts "clock_upper rule on [llength $upper_outputs] nets"

# every gate still on the tree
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        error "the tree builder left clock gate [$inst getName] unclocked"
    }
}

global_connect
write_db $tree_out

exec env TREE_BUILT=1 OUT=$out SDC=$sdc REPORTS=$reports openroad -exit -no_init -threads [ord::thread_count] \
    [info script] >@ stdout 2>@ stderr
