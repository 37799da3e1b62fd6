source scripts/checks.tcl
set check "eco budget"

# inputs
set db [require_env DB]
if {![file exists $db]} {
    give_up "database $db does not exist"
}
set spef_files {}
foreach corner {slow fast} {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![file exists $::env($variable)]} {
            give_up "$variable $::env($variable) does not exist"
        }
        dict set spef_files $corner $::env($variable)
    }
}

set hold_limit [setting HOLD_SLACK_LIMIT 0.060]
set transition_limit [setting TRANSITION_LIMIT 1.0]
set budget_fraction [setting BUDGET_FRACTION 0.03]
set neighbours_per_cell [setting NEIGHBOURS_PER_CELL 2]
set tree_built [setting CLOCK_TREE_BUILT 1]

# design, corners and constraints
# The SDC is read once only, because a second read in one session crashes in set_load on the supply ports.
read_db $db
read_corners
set ::clock_tree_built [expr {$tree_built != 0}]
read_sdc [optional_env SDC constraints/gunnison_func.sdc]

set figures {}
proc figure {name value} {
    global figures
    lappend figures "$name $value"
}

figure database [file normalize $db]

set nets [get_nets *]
if {[llength $nets] == 0} {
    give_up "the design has no nets"
}

# parasitics
if {[dict size $spef_files] == 2} {
    dict for {corner path} $spef_files {
        figure unannotated_drivers_$corner [read_extracted $corner $path [llength $nets]]
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement_estimate
    puts "note: SPEF_SLOW and SPEF_FAST are not both set, so parasitics are estimated from placement"
}
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {$clocks eq "ideal"} {
    puts "note: clocks are ideal, so clock nets are reported but left out of the resizes, which wait for the tree"
}

figure parasitics $parasitics
figure clocks $clocks
figure hold_uncertainty_ns $::hold_uncertainty
figure hold_slack_limit_ns $hold_limit
figure transition_limit_ns $transition_limit

# hold endpoints
set endpoint_total [sta::endpoint_count]
if {$endpoint_total == 0} {
    give_up "the timing graph has no endpoints"
}
set hold_pins [dict create]
foreach corner {fast slow} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {abs($worst) > 1e6} {
        give_up "no constrained hold path at the $corner corner"
    }
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count $endpoint_total \
        -endpoint_path_count 1 -slack_max $hold_limit] {
        if {[sta::time_sta_ui [$path_end slack]] < $hold_limit} {
            dict set hold_pins [get_full_name [$path_end pin]] 1
            incr count
        }
    }
    figure hold_wns_${corner}_ns [format %.3f $worst]
    figure hold_endpoints_$corner $count
}
set hold_union [dict size $hold_pins]
figure hold_endpoints_union $hold_union

# transitions
# slew_max is the worst over both corners and both edges.
set slow_nets 0
set slow_clock_nets 0
set worst_transition 0.0
set worst_net ""
foreach net $nets {
    set worst 0.0
    set clock_net 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
        if {[sta::is_clock $pin]} {
            set clock_net 1
        }
    }
    # supply ports come back as NULL
    foreach port [get_ports -quiet -of_objects $net] {
        if {$port eq "NULL"} {
            continue
        }
        set slew [get_property $port slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $worst_transition} {
        set worst_transition $worst
        set worst_net [get_full_name $net]
    }
    if {$worst > $transition_limit} {
        incr slow_nets
        incr slow_clock_nets $clock_net
    }
}
if {$worst_transition <= 0.0} {
    give_up "no net has a transition, so the timing graph holds no slews"
}
figure nets_over_transition $slow_nets
figure clock_nets_over_transition $slow_clock_nets
figure worst_transition_ns [format %.3f $worst_transition]
figure worst_transition_net $worst_net

# placed standard cells
set placed [llength [placed_standard_cells [ord::get_db_block]]]
if {$placed == 0} {
    give_up "the database holds no placed standard cell"
}
figure placed_standard_cells $placed

# ECO estimate
# Every hold endpoint gets one buffer and every slow net one resize. Legalization is assumed to displace
# NEIGHBOURS_PER_CELL placed cells for each new buffer, and none for a resize.
set hold_buffers $hold_union
set resizes [expr {$clocks eq "ideal" ? $slow_nets - $slow_clock_nets : $slow_nets}]
set displaced [expr {int(ceil($neighbours_per_cell * $hold_buffers))}]
set moved [expr {$hold_buffers + $resizes + $displaced}]
set budget [expr {$budget_fraction * $placed}]
set allowance [expr {$budget / 2.0}]

figure eco_hold_buffers $hold_buffers
figure eco_resizes $resizes
figure eco_neighbours_per_cell $neighbours_per_cell
figure eco_displaced_neighbours $displaced
figure eco_moved_instances $moved
figure eco_budget_fraction $budget_fraction
figure eco_budget_instances [format %.1f $budget]
figure eco_allowance_instances [format %.1f $allowance]
figure eco_budget_used_pct [format %.1f [expr {$budget > 0 ? 100.0 * $moved / $budget : 0.0}]]

set passed [expr {$moved <= $allowance}]
set verdict [format "%s eco budget: %d instances moved against %.1f, half of %.3g of %d placed cells" \
    [expr {$passed ? "PASS" : "FAIL"}] $moved $allowance $budget_fraction $placed]

# report
puts [join $figures \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $figures \n]
    puts $channel $verdict
    close $channel
}
puts $verdict
exit [expr {!$passed}]
