source [file join [file dirname [info script]] kit.tcl]

read_db [require_env IN]
read_corners

set sdc constraints/gunnison_func.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}

set reports build/gunnison/reports
if {[info exists ::env(REPORTS)]} {
    set reports $::env(REPORTS)
}
file mkdir $reports

set global_out [require_env OUT]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}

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

# layers
# TopMetal2 belongs to the chip grid. The clock range holds the trunk, the H-tree and the tap nets to Metal5 and
# TopMetal1, and the local trees route on the signal layers.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# Metal2 and Metal3 carry most of the pin access, and keeping the router off them at global route roughly
# halves the detailed routing time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# upper clock levels
# The router holds every clock net without a register clock pin to the clock range, local tree levels included,
# and marks each net of the timer's clock network as a clock. So the first route runs before the SDC is read,
# with every clock net but those of the rule clock_upper marked as a signal, and the marks go back after it.
set block [ord::get_db_block]
set upper_rule [$block findNonDefaultRule clock_upper]
if {$upper_rule eq "NULL"} {
    error "the tree stage left no rule clock_upper"
}
set upper_nets {}
set local_clock_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $upper_rule} {
        lappend upper_nets $net
    } elseif {[$net getSigType] eq "CLOCK"} {
        $net setSigType SIGNAL
        lappend local_clock_nets $net
    }
}

# global route
set congestion $reports/5_1_congestion.rpt
set failed [catch {
    tee -variable router_log [list global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose]
} message]
set overflow unknown
foreach line [split $router_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
foreach net $local_clock_nets {
    $net setSigType CLOCK
}
if {$failed} {
    write_db [file rootname $global_out]_failed.odb
    error "global route left overflow ($overflow); the congestion map is $congestion: $message"
}

# upper levels as routed, with the rule kept or dropped (GRT-0273)
set upper_table $reports/5_1_clock_upper.txt
report_wire_length -net [lmap net $upper_nets {$net getName}] -global_route -verbose -file $upper_table
set channel [open $upper_table]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set upper_lower_um 0.0
foreach row $rows {
    lassign [lrange $row 5 8] metal1 metal2 metal3 metal4
    set upper_lower_um [expr {$upper_lower_um + $metal1 + $metal2 + $metal3 + $metal4}]
}
set upper_rule_dropped [regexp -all {GRT-0273} $router_log]
if {[llength $rows] != [llength $upper_nets]} {
    error "$upper_table lists [llength $rows] of [llength $upper_nets] upper clock nets"
}

# Once the SDC is read, every net of the clock network counts as a clock again, so the incremental routes below
# take the clock range of the signal layers.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set ::clock_tree_built 1
read_sdc $sdc
repair_transition_limit
estimate_parasitics -global_routing
set summary [list \
    "global_overflow $overflow" \
    "upper_clock_nets [llength $upper_nets]" \
    "upper_clock_below_metal5_um [format %.1f $upper_lower_um]" \
    "upper_clock_rule_dropped $upper_rule_dropped" \
    "global_setup_wns_ns [scene_slack max slow]" \
    "global_setup_tns_ns [scene_tns max slow]" \
    "global_hold_wns_ns [scene_slack min fast]" \
    "global_hold_tns_ns [scene_tns min fast]"]
write_summary 5_1_grt.txt $summary

# repair against the global routes
# The test controls stay free here as in placement, so that the scan_en buffers are repaired too.
unset_case_analysis [get_ports {test_mode scan_en}]
# The margins cover the step from these estimates to the sign-off's extraction at the slow corner, where the
# first routed base read 0.17 ns less setup slack and slews up to 2.4 ns on wires over the upper training row.
# The setup repair here resizes and swaps pins but adds no buffer. With buffering it strung 30 rebuffer cells in
# a row on one lane's multiplier path in an earlier netlist, and about 50 sg13g2_buf_1 on one site with the 160 um
# channel, and taking such a chain out again (remove_buffers) ran out of memory at 47 GB or crashed in the global
# router (record "Flight transition at placement"). Without buffering the first run on the 160 um channel reached
# +0.039 ns after the whole stage.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.2 -skip_buffering

detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# The setup repair takes out buffers (UnbufferMove), and a net that it joins again keeps a light estimate until
# the incremental route ends. In the first run at the flight's transition aim, that left one 516 um net on an
# sg13g2_buf_1 at 1.40 ns on the routes below, and a fresh session's repair found 18 such pins. So the
# electrical repair runs once more on the finished global routes. Its 9 buffers and 8 resizes took setup from
# -0.060 to -0.417 ns on one factor-engine path, so a setup repair that removes no buffer follows, then hold.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
estimate_parasitics -global_routing
lappend summary \
    "repaired_setup_wns_ns [scene_slack max slow]" \
    "repaired_setup_tns_ns [scene_tns max slow]" \
    "repaired_hold_wns_ns [scene_slack min fast]"
write_summary 5_1_grt.txt $summary
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/5_1_antennas.rpt

# Fill goes in before detailed routing, where it routes clean. Decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Global-route parasitics for the clock report, which judges the tree on them ahead of detailed routing.
estimate_parasitics -global_routing -spef_file [file rootname $global_out].spef

write_db $global_out
