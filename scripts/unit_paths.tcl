source scripts/checks.tcl
set check paths

set limit [optional_env SLACK_LIMIT -0.375]
set bank_lead [setting BANK_LEAD 0]
set report [require_env REPORT]

read_db [require_env DB]
read_corner_views slow
source $kit_platform/setRC.tcl
if {[[ord::get_db_block] findInst clk_root] ne "NULL"} {
    set ::clock_tree_built 1
}
read_sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set parasitics "placement estimate"
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef $::env(SPEF_SLOW)
    set parasitics "extracted ($::env(SPEF_SLOW))"
} else {
    estimate_parasitics -placement
}

# With ideal clocks every bank clock leads its read-data registers by the tree plan's least lead.
set ideal [expr {![info exists ::clock_tree_built] || !$::clock_tree_built}]
if {$ideal && $bank_lead != 0} {
    set bank_pins [get_pins -quiet */A_CLK]
    if {[llength $bank_pins] == 0} {
        give_up "no SRAM clock pin to give the lead of $bank_lead ns"
    }
    set_clock_latency [expr {-$bank_lead}] $bank_pins
}
puts "slow corner, $parasitics, [expr {$ideal ? "ideal clocks, bank clocks $bank_lead ns ahead" : "propagated clocks"}]"

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)\.} $name -> unit] || [regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return "(top level)"
}

# worst endpoint of each unit
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set unit [expr {[get_property $pin is_port] ? "(ports)" : [unit_of $name]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
}
if {[dict size $worst] == 0} {
    give_up "no timed endpoint"
}

# Each unit's worst path is reported in full, and its stages are counted from the report, where each output pin
# is one stage and its delay includes the wire ahead of it.
set channel [open $report w]
set failures 0
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $entry slack name
    set endpoint [expr {$unit eq "(ports)" ? [get_ports $name] : [get_pins $name]}]
    report_checks -to $endpoint -path_delay max -format full -fields {fanout} > $report.path
    set path_channel [open $report.path]
    set text [read $path_channel]
    close $path_channel
    file delete $report.path
    puts $channel $text
    set stages 0
    set path_delay 0.0
    set fanout 0
    set start ""
    set in_data 0
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*([0-9]+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> count delay time pin cell]} {
            continue
        }
        if {$cell eq "in" || $cell eq "out"} {
            continue
        }
        if {!$in_data} {
            set in_data [expr {[get_property [get_pins $pin] direction] eq "output"}]
            continue
        }
        if {[get_property [get_pins $pin] direction] eq "output"} {
            incr stages
            set path_delay [expr {$path_delay + $delay}]
            if {$count ne "" && $count > $fanout} {
                set fanout $count
            }
        }
    }
    set line [format "unit %-22s slack %7.3f stages %2d data_ns %5.2f largest_fanout %2d from %s to %s" \
        $unit $slack $stages $path_delay $fanout $start $name]
    puts $line
    if {$slack < $limit} {
        incr failures
    }
}

# read data of each bank
foreach clock_pin [get_pins -quiet */A_CLK] {
    set bank [get_full_name [get_cells -of_objects $clock_pin]]
    set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        give_up "no timed path from $bank"
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [get_full_name [$path_end pin]]
    dict set worst "bank $bank" [list $slack $name]
    puts [format "bank %-40s read_data_slack %7.3f to %s" $bank $slack $name]
    report_checks -from $clock_pin -path_delay max -format full -fields {fanout} > $report.path
    set path_channel [open $report.path]
    puts $channel [read $path_channel]
    close $path_channel
    file delete $report.path
    if {$slack < $limit} {
        incr failures
    }
}
close $channel

set overall [tcl::mathfunc::min {*}[lmap {unit entry} $worst {lindex $entry 0}]]
if {$failures} {
    puts [format "FAIL paths: %d units or banks below %.3f ns, worst %.3f ns" $failures $limit $overall]
    exit 1
}
puts [format "PASS paths: every unit and bank within %.3f ns, worst %.3f ns" $limit $overall]
