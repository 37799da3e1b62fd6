source [file join [file dirname [info script]] kit.tcl]

read_db [require_env IN]
read_corners

set reports build/gunnison/reports
if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
}
file mkdir $reports

set sdc constraints/gunnison_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
read_sdc $sdc
check_setup -verbose > $reports/3_check_setup.rpt

# The flow then leaves the test controls free. Under case analysis their nets count as constant, and neither port
# buffering nor repair would touch scan_en, which drives every SCE pin.
unset_case_analysis [get_ports {test_mode scan_en}]

# the platform's exclusions, and cells that only the later stages place
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc scene_slack {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]]
}

proc scene_tns {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]]
}

proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [format %.1f [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
}

# global placement
tee -variable placer_log {
    global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
}
set overflow unknown
# the last iteration's overflow, unless the placer reverted to an earlier snapshot
foreach line [split $placer_log \n] {
    regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $line -> overflow
    regexp {Revert to iter:.*overflow:\s*([0-9.]+)} $line -> overflow
}
if {$overflow eq "unknown"} {
    error "global placement reported no final overflow"
}

# Read-data registers beside their banks.
# Every SRAM read-data pin drives one register, and global placement puts that register anywhere on the line from
# the pin to the register's own loads: up to 352 um from its pin in the final run of release 1.0. The pin then
# carries that wire, or a repeater that the repair puts on it (record "Read data at placement"). Each register
# moves in front of its pin, just outside the halo, before the scan chains are ordered, and the legalization
# below finds its site.
proc place_read_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [sta::sta_to_db_inst $cell] 1
    }
    set halo [to_dbu 5.0]
    set moved 0
    set buffers 0
    set largest 0.0
    foreach bank [$block getInsts] {
        if {![[$bank getMaster] isBlock]} {
            continue
        }
        set box [$bank getBBox]
        set south [expr {[pin_is_south $bank]}]
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            # the timing-driven passes may have left buffers on the way, which move with the register
            set path {}
            set register ""
            while {$register eq ""} {
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
                set cell [[lindex $loads 0] getInst]
                if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
                    error "[$bank getName]/[[$iterm getMTerm] getName] does not drive a single register"
                }
                lappend path $cell
                if {[dict exists $registers $cell]} {
                    set register $cell
                } elseif {[get_property [lindex [get_lib_cells [[$cell getMaster] getName]] 0] is_buffer]} {
                    set net [[$cell findITerm X] getNet]
                } else {
                    error "[$bank getName]/[[$iterm getMTerm] getName] drives [$cell getName], neither a register nor a buffer"
                }
            }
            set pin [$iterm getBBox]
            foreach cell $path {
                set master [$cell getMaster]
                set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
                set y [expr {$south ? [$box yMin] - $halo - [$master getHeight] : [$box yMax] + $halo}]
                lassign [$cell getLocation] old_x old_y
                set distance [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
                set largest [expr {max($largest, $distance)}]
                $cell setLocation $x $y
            }
            incr buffers [expr {[llength $path] - 1}]
            incr moved
        }
    }
    puts [format "read-data registers: %d moved beside their pins with %d buffers, largest move %.1f um" \
        $moved $buffers $largest]
    return $moved
}

proc pin_is_south {bank} {
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            return [expr {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]}]
        }
    }
    error "[$bank getName] has no read-data pins"
}

set read_registers [place_read_registers]

# the buffers of the timing-driven passes join the supplies here
global_connect

# scan chains, by location
source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
set summary [list \
    "overflow $overflow" \
    "read_data_registers_moved $read_registers" \
    "setup_wns_ns [scene_slack max slow]" \
    "setup_tns_ns [scene_tns max slow]" \
    "hold_wns_ns [scene_slack min fast]"]

if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
    set channel [open $reports/3_global_place.txt w]
    puts $channel [join $summary \n]
    close $channel
    write_db [require_env OUT]
    exit
}

# port buffers, electrical repair and ties
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement

set_max_fanout 8 [current_design]
repair_transition_limit
repair_design

repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
lappend summary \
    "placed_setup_wns_ns [scene_slack max slow]" \
    "placed_setup_tns_ns [scene_tns max slow]" \
    "placed_hold_wns_ns [scene_slack min fast]" \
    "placed_hold_tns_ns [scene_tns min fast]" \
    "utilization_pct [utilization]"

set channel [open $reports/3_place.txt w]
puts $channel [join $summary \n]
close $channel

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
tee -file $reports/3_place_area.rpt -quiet {report_design_area}

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/3_place.png

write_db [require_env OUT]
