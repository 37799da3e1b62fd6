source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
    read_lef $lef
}
read_verilog [require_env IN]
link_design gunnison

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# areas and banks from the netlist
set cell_area 0.0
set macro_area 0.0
set factor_names {}
set train_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
        $factor_master {lappend factor_names [$inst getName]} \
        $train_master {lappend train_names [$inst getName]} \
        default {error "unexpected macro [$inst getName] of [$master getName]"}
}

proc banks {names} {
    global block
    set insts {}
    foreach name [lsort -dictionary $names] {
        lappend insts [$block findInst $name]
    }
    return $insts
}
set factor_banks [banks $factor_names]
set train_banks [banks $train_names]

set classes [llength $factor_banks]
if {$classes == 0 || [llength $train_banks] != $classes} {
    error "found $classes factor banks and [llength $train_banks] training banks"
}
if {[info exists ::env(NUM_CLASSES)] && $::env(NUM_CLASSES) != $classes} {
    error "NUM_CLASSES is $::env(NUM_CLASSES) but the netlist holds $classes lanes"
}

# the outline is frozen by giving the synthesized cell area
if {[info exists ::env(CELL_AREA)]} {
    set cell_area $::env(CELL_AREA)
}

# outline: 53% utilization, die 3:2, core on the row grid
set utilization 0.53
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# die height h from (1.5 h - 2 margin_x) (h - 2 margin_y) = core area
set b [expr {3 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b ** 2 - 6 * $c)) / 3}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $margin_x}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# The platform's track pitches miss the cell pins, so the lower layers get the site grid (0.48 um across, 0.42 um up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# macro rows
set site_width 0.48
set max_gap 25.0
# The channel between the training rows holds the training accumulator's bank registers and per-bank logic. At
# 120 um that logic covered 93 to 100% of the rows between the pin bands once the tree and the repair were in,
# and repairs found no free sites there (record "Flight transition at placement").
set channel 160.0

set factor_width [microns [[[lindex $factor_banks 0] getMaster] getWidth]]
set factor_height [microns [[[lindex $factor_banks 0] getMaster] getHeight]]
set train_width [microns [[[lindex $train_banks 0] getMaster] getWidth]]
set train_height [microns [[[lindex $train_banks 0] getMaster] getHeight]]

set spread [expr {$classes > 1 ? ($core_width - $classes * $factor_width) / ($classes - 1) : 0}]
if {$spread < 0} {
    error "the factor banks do not fit in a core [format %.2f $core_width] um wide"
}
set gap [expr {min($spread, $max_gap)}]

# Banks keep to the site grid, and the pitch is rounded down to it so that no gap grows past max_gap.
set factor_pitch [snap [expr {$factor_width + $gap}] $site_width]
# The gaps in the training rows are the only low-layer passages between the channel and the spine, so they are
# wider than the factor row's.
set train_gap 60.0
set train_pitch [snap [expr {$train_width + $train_gap}] $site_width]

proc place_row {insts x y orient pitch} {
    global site_width
    set x [snap $x $site_width]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $pitch}]
    }
}

# factor banks along the north edge, pins facing the lanes
set x [expr {$core_left + ($core_width - ($classes - 1) * $factor_pitch - $factor_width) / 2}]
place_row $factor_banks $x [expr {$core_top - $factor_height}] R0 $factor_pitch

# training banks along the south edge, facing the shared channel
set lower_count [expr {($classes + 1) / 2}]
set lower_row [lrange $train_banks 0 [expr {$lower_count - 1}]]
set upper_row [lrange $train_banks $lower_count end]
set upper_bottom [expr {$core_bottom + $train_height + $channel}]

foreach {row y orient} [list $lower_row $core_bottom MX $upper_row $upper_bottom R0] {
    set x [expr {$core_right - $train_width - ([llength $row] - 1) * $train_pitch}]
    place_row $row $x $y $orient $train_pitch
}

foreach inst [concat $factor_banks $train_banks] {
    set box [$inst getBBox]
    puts [format "macro %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# Row pieces narrower than 30 um are dropped, since no TopMetal1 strap need cross them and their rails would float.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30

proc add_blockage {x1 y1 x2 y2 {max_density ""}} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$max_density ne ""} {
        $blockage setMaxDensity $max_density
    }
    return $blockage
}

# no cell stands in the gaps between banks of a row, which stay free for routing
foreach row [list $factor_banks $lower_row $upper_row] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        add_blockage [microns [$left_box xMax]] [microns [$left_box yMin]] \
            [microns [$right_box xMin]] [microns [$left_box yMax]]
    }
}

# The band in front of each bank's pins is held at half density, which leaves sites for hold and slew repair
# beside the SRAM inputs.
set eco_depth 20.0
set eco_density 50

proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        return [expr {([$pin yMin] + [$pin yMax]) / 2 < $middle ? "south" : "north"}]
    }
    error "[$inst getName] has no signal pins"
}

foreach inst [concat $factor_banks $train_banks] {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    if {[pin_side $inst] eq "south"} {
        set edge [expr {[microns [$box yMin]] - $halo}]
        add_blockage $left [expr {$edge - $eco_depth}] $right $edge $eco_density
    } else {
        set edge [expr {[microns [$box yMax]] + $halo}]
        add_blockage $left $edge $right [expr {$edge + $eco_depth}] $eco_density
    }
}

# pins
set lower_west [tcl::mathfunc::min {*}[lmap inst $lower_row {microns [[$inst getBBox] xMin]}]]
set upper_top [expr {$upper_bottom + $train_height}]
set spine_low [expr {$upper_top + 40}]
set spine_high [expr {$upper_top + 240}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique -dictionary $names]
}

place_pin -pin_name clk -layer Metal2 -location [list [snap [expr {$core_left + 10}] $site_width] 0] \
    -pin_size {0.2 2.0} -force_to_die_boundary

set register_pins [concat [port_names {rclk rrst_n}] [port_names {reg_*}]]
set test_pins [concat [port_names {rst_n test_mode scan_en}] [port_names {scan_in* scan_out*}]]
set south_pins [concat $register_pins $test_pins]

# the register and test ports close up to the clock, 1.2 um a pin
set south_left [expr {$core_left + 20}]
set south_right [expr {$south_left + 1.2 * [llength $south_pins]}]
if {$south_right > $lower_west - 20} {
    error "the south ports do not fit west of the training banks"
}
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_left-$south_right
set_io_pin_constraint -group -order -pin_names $south_pins

set west_pins [port_names {pix_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_low-$spine_high
set_io_pin_constraint -group -order -pin_names $west_pins

set east_pins [port_names {lbl_*}]
set_io_pin_constraint -pin_names $east_pins -region right:$spine_low-$spine_high
set_io_pin_constraint -group -order -pin_names $east_pins

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db [require_env OUT]
