source flow/kit.tcl

read_db [require_env DB]
read_corners
set ::clock_tree_built 1
read_sdc [optional_env SDC constraints/gunnison_func.sdc]
set block [ord::get_db_block]
set global [expr {[optional_env ROUTES detailed] eq "global"}]

# The upper levels are the nets driven by the trunk, branch and tap buffers that the tree stage places itself.
# UPPER_PATTERN replaces that pattern of driver names (the check's bad run adds the roots of the local trees).
set upper_pattern [optional_env UPPER_PATTERN {^clk_(root|trunk_\d+|branch_\w+|tap_\w+)$}]
proc upper_level {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [regexp $::upper_pattern [[$driver getInst] getName]]
}

set groups {upper {} local {}}
foreach net [sta::find_all_clk_nets] {
    dict lappend groups [expr {[upper_level $net] ? "upper" : "local"}] $net
}
if {[llength [dict get $groups upper]] == 0} {
    error "no net is driven by a trunk, branch or tap buffer"
}

# per-layer lengths from the router's own report, one row a net
# The nets go to the report as objects, because names with escaped brackets are not found by get_nets.
set table [optional_env TABLE [file join [file dirname [require_env DB]] clock_wires.txt]]
grt::create_wl_report_file $table 1
foreach net [concat [dict get $groups upper] [dict get $groups local]] {
    grt::report_net_wire_length $net $global [expr {!$global}] 1 $table
}
set upper_names [lmap net [dict get $groups upper] {$net getName}]
set channel [open $table]
set lines [split [read $channel] \n]
close $channel
set header [lindex $lines 0]
set layers [lmap column [lrange $header 5 end] {regsub {_wl$} $column {}}]
set totals {}
set counts {}
foreach line [lrange $lines 1 end] {
    if {[llength $line] == 0} {
        continue
    }
    set net [lindex $line 1]
    set group [expr {$net in $upper_names ? "upper" : "local"}]
    foreach layer $layers length [lrange $line 5 end] {
        if {![dict exists $totals "$group $layer"]} {
            dict set totals "$group $layer" 0.0
        }
        dict set totals "$group $layer" [expr {[dict get $totals "$group $layer"] + $length}]
    }
    dict incr counts $group
}
foreach group {upper local} {
    if {![dict exists $counts $group]} {
        error "no $group clock net in $table"
    }
    set row [list "$group clock nets [dict get $counts $group]:"]
    foreach layer $layers {
        lappend row [format "%s %.0f" $layer [dict get $totals "$group $layer"]]
    }
    puts [join $row "  "]
}

# Metal5 wire of the upper levels drawn under a rule of its own (detailed routes only)
proc ruled_lengths {net} {
    set lengths {ruled 0.0 plain 0.0}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set ruled 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set ruled 0
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set xy [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne {} && $layer eq "Metal5"} {
                set step [microns [expr {abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]]
                dict set lengths [expr {$ruled ? "ruled" : "plain"}] \
                    [expr {[dict get $lengths [expr {$ruled ? "ruled" : "plain"}]] + $step}]
            }
            set last $xy
        }
    }
    return $lengths
}

if {!$global} {
    set ruled 0.0
    set plain 0.0
    foreach net [dict get $groups upper] {
        set lengths [ruled_lengths $net]
        set ruled [expr {$ruled + [dict get $lengths ruled]}]
        set plain [expr {$plain + [dict get $lengths plain]}]
    }
    puts [format "upper clock nets on Metal5: %.0f um under a rule, %.0f um at the default width" $ruled $plain]
}

# The check (LIMIT_BELOW_PCT set): the plan in the floorplan reference (section Clock layers) puts the upper
# levels on Metal5 and TopMetal1 under the rule clock_upper, with the lower layers only for the pin access at each
# buffer and for short nets that the router takes from pin to pin. At most that share of the upper levels' wire
# may lie below Metal5, and every Metal5 wire of theirs carries the rule.
if {[info exists ::env(LIMIT_BELOW_PCT)]} {
    set limit $::env(LIMIT_BELOW_PCT)
    set below 0.0
    set total 0.0
    foreach layer $layers {
        set length [dict get $totals "upper $layer"]
        set total [expr {$total + $length}]
        if {$layer in {Metal1 Metal2 Metal3 Metal4}} {
            set below [expr {$below + $length}]
        }
    }
    if {$total <= 0} {
        error "the upper clock nets have no wire"
    }
    set failed 0
    set share [expr {100.0 * $below / $total}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s upper clock wire below Metal5 %.0f of %.0f um, %.1f%%, limit %s%%" $verdict $below $total $share $limit]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    if {!$global} {
        set verdict [expr {$plain == 0 ? "PASS" : "FAIL"}]
        puts [format "%s upper clock wire on Metal5 at the default width %.0f um, limit 0" $verdict $plain]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
}

