source [file join [file dirname [info script]] kit.tcl]

read_db [require_env IN]
read_corners

set sdc constraints/gunnison_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc

set reports build/gunnison/reports
if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
}
file mkdir $reports

set out [require_env OUT]

proc scene_slack {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]]
}

proc scene_tns {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]]
}

proc write_summary {name lines} {
    global reports
    set channel [open $reports/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Metal1 serves pin access only, and TopMetal2 belongs to the chip grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# detailed route
proc route_details {} {
    global reports router_log
    tee -variable router_log [list detailed_route -output_drc $reports/5_route_drc.rpt \
        -drc_report_iter_step 5 -verbose 1]
}

route_details

# Each repair moves cells, so the router runs again after it. The diodes need free sites, so the fill comes out
# for the repair and goes back in after it.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    route_details
}
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]

set violations unknown
foreach line [split $router_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}

# The router's patches are dropped by extraction, so the database is written first.
write_db $out

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $reports/5_route.spef
read_spef $reports/5_route.spef

set summary [list \
    "route_violations $violations" \
    "antenna_violations $antennas" \
    "setup_wns_ns [scene_slack max slow]" \
    "setup_tns_ns [scene_tns max slow]" \
    "hold_wns_ns [scene_slack min fast]" \
    "hold_tns_ns [scene_tns min fast]"]
write_summary 5_route.txt $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
