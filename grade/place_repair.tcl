source [file join [file dirname [info script]] .. flow kit.tcl]

set sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set reports [require_env REPORTS]
file mkdir $reports

read_db [require_env IN]
read_corners
read_sdc $sdc

# As in placement, the test controls stay free so that the repair reaches scan_en.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# The ideal clock gives each bank the lead that the bank clock stage sets after the tree, so that its read
# data and its inputs are repaired against the tree that they will get.
set bank_lead [optional_env BANK_CLOCK_LEAD 0.05]
set_clock_latency [expr {-$bank_lead}] [get_pins */A_CLK]

proc scene_slack {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]]
}

proc scene_tns {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]]
}

estimate_parasitics -placement
set summary [list "start_setup_wns_ns [scene_slack max slow]" "start_setup_tns_ns [scene_tns max slow]"]

# setup repair ahead of the tree
# The repair resizes and swaps pins but adds no buffer. With buffering it strung 34 rebuffer cells in a row on a
# lane's multiplier path and ended at -0.886 ns, against -0.372 ns without.
repair_transition_limit
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [optional_env PLACE_SETUP_MARGIN 0.1] -skip_buffering

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
lappend summary "setup_wns_ns [scene_slack max slow]" "setup_tns_ns [scene_tns max slow]"
set channel [open $reports/4_1_repair.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

write_db [require_env OUT]
