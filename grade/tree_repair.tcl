source [file join [file dirname [info script]] .. flow kit.tcl]

set sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set reports [require_env REPORTS]
file mkdir $reports

read_db [require_env IN]
read_corners
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
estimate_parasitics -placement
set block [ord::get_db_block]

proc scene_slack {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]]
}

proc scene_tns {min_max scene} {
    return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]]
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

set summary [list "tree_setup_wns_ns [scene_slack max slow]" "tree_setup_tns_ns [scene_tns max slow]"]

# rebuffer chains
# The tree stage's setup repair strings single-fanout rebuffer cells in rows of up to 34 on the multiplier and
# factor-engine paths, where each adds about 0.12 ns. Every row of three or more is taken out, and the setup
# repair that follows resizes and swaps pins but adds no buffer.
set next [dict create]
set previous [dict create]
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set load [single_load [[$inst findITerm X] getNet]]
    if {$load ne "" && [string match rebuffer* [$load getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set previous [$load getName] [$inst getName]
    }
}
set chained {}
set rows 0
set longest 0
dict for {name following} $next {
    if {[dict exists $previous $name]} {
        continue
    }
    set row [list $name]
    while {[dict exists $next [lindex $row end]]} {
        lappend row [dict get $next [lindex $row end]]
    }
    if {[llength $row] >= 3} {
        lappend chained {*}$row
        incr rows
        set longest [expr {max($longest, [llength $row])}]
    }
}
lappend summary "rebuffer_rows $rows" "rebuffer_cells_removed [llength $chained]" "rebuffer_longest_row $longest"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

repair_design
repair_timing -setup -repair_tns 100 -setup_margin [optional_env TREE_SETUP_MARGIN 0.1] -skip_buffering
repair_timing -hold -hold_margin [optional_env TREE_HOLD_MARGIN 0.05]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
lappend summary \
    "setup_wns_ns [scene_slack max slow]" \
    "setup_tns_ns [scene_tns max slow]" \
    "hold_wns_ns [scene_slack min fast]" \
    "hold_tns_ns [scene_tns min fast]"
set channel [open $reports/5_0_repair.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_0_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_0_repair_hold.rpt

write_db [require_env OUT]
