source [file join [file dirname [info script]] .. flow kit.tcl]

set sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set reports [require_env REPORTS]
file mkdir $reports
set lead_target [dict create slow [optional_env BANK_CLOCK_LEAD 0.05] fast [optional_env BANK_CLOCK_LEAD_FAST 0.02]]
set lead_limit [optional_env BANK_CLOCK_LEAD_MAX 0.30]
set climb_limit [optional_env BANK_CLOCK_CLIMBS 4]
set out [require_env OUT]

read_db [require_env IN]
read_corners
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# spare flip-flops held again, now that the tree is built
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "spare cells held dont_touch again: $held"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match *antennanp* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Each corner's leads come from the bank clock report in a session of its own, since two corners in one session
# mix their clock arrivals: at the fast corner one bank read 0.127 ns late where the slow corner had it ahead.
proc measure {round} {
    global out sdc
    set checkpoint [file rootname $out]_round$round.odb
    write_db $checkpoint
    set leads [dict create]
    foreach corner {slow fast} {
        catch {exec env CORNER=$corner DB=$checkpoint SDC=$sdc openroad -exit -no_init -threads [ord::thread_count] \
            scripts/bank_clock_report.tcl 2>@1} report
        set found 0
        foreach line [split $report \n] {
            if {[regexp {^  (\S+)\s+clock ([0-9.]+) .* lead ([-+][0-9.]+)$} $line -> bank clock lead]} {
                dict set leads $bank $corner $lead
                incr found
            }
        }
        if {$found == 0} {
            error "bank clock report at the $corner corner gave no bank:\n$report"
        }
    }
    file delete $checkpoint
    return $leads
}

proc format_leads {bank leads} {
    return [join [lmap corner {slow fast} {format "%s %+.3f" $corner [dict get $leads $bank $corner]}] ", "]
}

# The cell that clocks a bank takes its clock from one level further up the tree, a round at a time, until the
# bank leads its earliest read-data register by the target at both corners, as long as the net above has room
# within the fanout limit of 8. A climb that leads by more than the limit at the slow corner is undone, since it
# spends the skew that the tree has over every sink.
set bank_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set bank_insts [string map {\\ {}} [$inst getName]] $inst
    }
}
set climbs [dict create]
set held {}
set leads [measure 0]
for {set round 1} {$round <= $climb_limit} {incr round} {
    set moved {}
    dict for {bank bank_leads} $leads {
        if {$bank in $held} {
            continue
        }
        if {[dict get $bank_leads slow] >= [dict get $lead_target slow] && \
                [dict get $bank_leads fast] >= [dict get $lead_target fast]} {
            continue
        }
        set leaf [[[dict get $bank_insts $bank] findITerm A_CLK] getNet]
        set input [clock_input [[net_driver $leaf] getInst]]
        set below [$input getNet]
        set upper_driver [net_driver $below]
        if {$upper_driver eq "" || [clock_input [$upper_driver getInst]] eq ""} {
            puts "$bank: at the top of its tree"
            lappend held $bank
            continue
        }
        set upper [[clock_input [$upper_driver getInst]] getNet]
        if {[load_count $upper] >= 8} {
            puts "$bank: [$upper getName] has 8 loads"
            lappend held $bank
            continue
        }
        $input disconnect
        $input connect $upper
        lappend moved $bank [list $input $below $upper]
    }
    if {[llength $moved] == 0} {
        break
    }
    set leads [measure $round]
    foreach {bank move} $moved {
        lassign $move input below upper
        if {[dict get $leads $bank slow] > $lead_limit} {
            puts "$bank: a climb to [$upper getName] leads by [format_leads $bank $leads], undone"
            $input disconnect
            $input connect $below
            lappend held $bank
        } else {
            dict incr climbs $bank
            puts "$bank: round $round, clock from [$upper getName], [format_leads $bank $leads]"
        }
    }
}
set leads [measure final]

set lines {}
dict for {bank bank_leads} $leads {
    lappend lines [format "%s lead %s climbs %d" $bank [format_leads $bank $leads] \
        [expr {[dict exists $climbs $bank] ? [dict get $climbs $bank] : 0}]]
}

set channel [open $reports/5_0_bank_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db $out
