set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set factor_master RM_IHPSG13_1P_512x16_c2_bm_bist
set train_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_masters [list $factor_master $train_master]

# Transition aim of the base's repair before routing: the flight revision's limit of 1.0 ns, not the base SDC's
# 1.5 ns. The flight ECO keeps every placed cell where it is and may move no more than 3% of them, and in
# release 1.1 it found no free sites for 32 and 34 of its resizes in the training channel, where cells cover 93% of
# the rows (record "Flight transition at placement"). Here the legalizer still moves any cell, so the repair for
# the flight's limit is made where room can be found, and the routed base already meets the tighter limit.
proc repair_transition_limit {} {
    set_max_transition 1.0 [current_design]
}

proc sram_lefs {} {
    global kit_refs sram_masters
    set files {}
    foreach master $sram_masters {
        lappend files $kit_refs/sg13g2_sram/lef/$master.lef
    }
    return $files
}

# slow corner for setup, fast corner for hold
proc read_corners {{cell_libs ""}} {
    global kit_refs kit_platform sram_masters
    if {$cell_libs eq ""} {
        set cell_libs $kit_refs/sg13g2_stdcell/lib
    }
    define_corners slow fast
    read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $kit_refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit_refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
    source $kit_platform/setRC.tcl

    # The platform gives Metal5 0.086 fF/um, where the extraction of the routed base gives 0.19, so the long
    # nets that the router lifts to Metal5 were repaired against half their load. The values below, in
    # kohm/um and pF/um at nominal RC, are the fit that scripts/fit_layer_rc.py (make fit-layer-rc) made to
    # that extraction, scaled by corner as the finishing stage scales its SPEF. The cuts take the resistance
    # of the technology LEF.
    set layer_rc {
        Metal2 {1.78e-3 1.272e-4}
        Metal3 {0.81e-3 1.560e-4}
        Metal4 {0.75e-3 1.441e-4}
        Metal5 {0.65e-3 1.875e-4}
        TopMetal1 {0.123e-3 1.023e-4}
    }
    set cut_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}
    foreach {corner scale} {slow 1.12 fast 0.88} {
        dict for {layer values} $layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        dict for {cut resistance} $cut_resistance {
            set_layer_rc -corner $corner -via $cut -resistance $resistance
        }
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

# placement geometry
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc middle {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc location {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [middle [$iterm getBBox]]
    }
    return [middle [[$iterm getInst] getBBox]]
}

proc centroid {iterms} {
    set total_x 0.0
    set total_y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}

# Splits pins into halves across their longer spread until no group holds more than size pins or spans more
# than extent um.
proc bisect {iterms size {extent 1e9}} {
    if {[llength $iterms] < 2} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && max($width, $height) <= $extent} {
        return [list $iterms]
    }
    set wide [expr {$width >= $height}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
    }
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $size $extent] [bisect [lrange $sorted $half end] $size $extent]]
}

proc optional_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# parasitics per corner
# Extraction uses the kit's nominal rules. The slow and fast SPEFs take capacitance 12% above and below nominal,
# the spread of the kit's corner RC, by their C_UNIT line alone.
proc extract_corners {base} {
    global kit_platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $base.spef
    set channel [open $base.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "$base.spef has no *C_UNIT 1 PF line to scale"
        }
        set channel [open ${base}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
}

# clock network
# Returns the input pins on a clock net with their kind (sram, gate, buffer or register). Antenna diodes are
# left out.
proc clock_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match *antennanp* $name]} {
            continue
        }
        if {[$master isBlock]} {
            set kind sram
        } elseif {[string match *gcp* $name]} {
            set kind gate
        } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
            set kind buffer
        } else {
            set kind register
        }
        lappend loads $iterm $kind
    }
    return $loads
}

proc clock_output {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no buffer, inverter or clock gate output"
}
