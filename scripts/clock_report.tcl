source scripts/checks.tcl
set check clock

set insertion_limit [setting INSERTION_LIMIT 3.0]
set skew_limit [setting SKEW_LIMIT 0.6]
set slew_limit [setting CLOCK_SLEW_LIMIT 0.5]

# Liberty views of two corners in one session mix their clock arrivals, so each corner gets a session of its own.
# The typical corner is reported when SPEF_TYP is given.
if {![info exists ::env(CORNER)]} {
    set corners {slow fast}
    if {[info exists ::env(SPEF_TYP)]} {
        set corners {slow typ fast}
    }
    run_corners [info script] $corners
}

set corner $::env(CORNER)
read_db [require_env DB]
read_corner_views $corner
source $kit_platform/setRC.tcl

set sdc [optional_env SDC constraints/gunnison_func.sdc]
set ::clock_tree_built 1
read_sdc $sdc

set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    set parasitics "extracted ($::env($spef_variable))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# clock sinks
set block [ord::get_db_block]
foreach list {registers gated_registers gates sram_pins network_pins} {
    set $list {}
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "the block has no clk port"
}
walk [$clock_port getNet]

set failures 0
proc verdict {passed message} {
    global failures corner
    if {$passed} {
        puts "PASS $corner $message"
    } else {
        puts "FAIL $corner $message"
        incr failures
    }
}

# A clock gate is a node of the tree, not a sink. Its enable is timed by the gating check.
set sinks [concat $registers $gated_registers $sram_pins]
puts "$corner corner, $parasitics: [llength $registers] registers, [llength $gated_registers] gated registers,\
    [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins"
if {[llength $registers] + [llength $gated_registers] == 0 || [llength $sram_pins] == 0} {
    verdict 0 "clk reaches [llength $registers] registers and [llength $sram_pins] SRAM clock pins"
    exit 1
}

# Returns the earliest and latest rising clock arrival over a list of pins, with the pins that have them.
proc spread {pins} {
    set early ""
    set late ""
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
            error "no clock arrives at $name"
        }
        if {$early eq "" || $arrival < [lindex $early 0]} {
            set early [list $arrival $name]
        }
        if {$late eq "" || $arrival > [lindex $late 0]} {
            set late [list $arrival $name]
        }
    }
    return [list {*}$early {*}$late]
}

# insertion and skew over every sink
lassign [spread $sinks] first first_pin last last_pin
puts [format "insertion_ns %.3f to %.3f (%s to %s)" $first $last $first_pin $last_pin]
foreach {kind pins} [list registers $registers "gated registers" $gated_registers "clock gates" $gates \
    "SRAM clock pins" $sram_pins] {
    if {[llength $pins]} {
        lassign [spread $pins] low low_pin high high_pin
        puts [format "  %-16s %.3f to %.3f" $kind $low $high]
    }
}
# registers that an ECO added, by name pattern
if {[info exists ::env(NEW_REGISTERS)] && $::env(NEW_REGISTERS) ne ""} {
    set new_pins {}
    foreach name [concat $registers $gated_registers] {
        foreach pattern $::env(NEW_REGISTERS) {
            if {[string match $pattern [file dirname [string map {\\ {}} $name]]]} {
                lappend new_pins $name
                break
            }
        }
    }
    if {[llength $new_pins] == 0} {
        verdict 0 "no clock pin matches NEW_REGISTERS ($::env(NEW_REGISTERS))"
    } else {
        lassign [spread $new_pins] low low_pin high high_pin
        puts [format "  %-16s %.3f to %.3f (%d pins)" "new registers" $low $high [llength $new_pins]]
    }
}
set skew [expr {$last - $first}]
if {$corner eq "slow"} {
    verdict [expr {$last <= $insertion_limit}] [format "insertion %.3f ns, limit %.2f" $last $insertion_limit]
}
verdict [expr {$skew <= $skew_limit}] [format "skew %.3f ns, limit %.2f" $skew $skew_limit]

# registers on port paths, by clock
foreach {clock patterns} {clk {pix_* lbl_*} rclk {reg_*}} {
    set port_registers {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} {
                    continue
                }
                set inst [get_property $pin full_name]
                set inst [string range $inst 0 [string last / $inst]-1]
                foreach clock_pin [get_pins -quiet [list $inst/CLK $inst/A_CLK]] {
                    lappend port_registers [get_full_name $clock_pin]
                }
            }
        }
    }
    set port_registers [lsort -unique $port_registers]
    if {[llength $port_registers] == 0} {
        verdict 0 "no registers found on the $clock port paths"
        continue
    }
    lassign [spread $port_registers] low low_pin high high_pin
    set port_skew [expr {$high - $low}]
    verdict [expr {$port_skew <= $skew_limit}] [format "%s port registers: %d, spread %.3f ns (%.3f to %.3f)" \
        $clock [llength $port_registers] $port_skew $low $high]
}

# transition on every clock pin
set worst_slew 0.0
set worst_pin ""
foreach name $network_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
}
verdict [expr {$worst_slew <= $slew_limit}] [format "clock transition %.3f ns at %s, limit %.2f" \
    $worst_slew $worst_pin $slew_limit]

exit [expr {$failures > 0}]
