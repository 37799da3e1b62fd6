source [file join [file dirname [info script]] .. flow kit.tcl]

set sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set reports [require_env REPORTS]
file mkdir $reports
set lead_target [dict create slow [optional_env BANK_CLOCK_LEAD 0.05] fast [optional_env BANK_CLOCK_LEAD_FAST 0.02]]
set lead_limit [optional_env BANK_CLOCK_LEAD_MAX 0.30]
set skew_budget [optional_env BANK_CLOCK_SKEW 0.55]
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
        set latest ""
        foreach line [split $report \n] {
            regexp {^  latest clock sink ([0-9.]+) } $line -> latest
            if {[regexp {^  (\S+)\s+clock ([0-9.]+) .* lead ([-+][0-9.]+)$} $line -> bank clock lead]} {
                dict set leads $bank $corner $lead
                dict set leads $bank ${corner}_clock $clock
                incr found
            }
        }
        if {$latest eq ""} {
            error "bank clock report at the $corner corner gave no latest sink:\n$report"
        }
        dict for {bank values} $leads {
            dict set leads $bank ${corner}_spread [expr {$latest - [dict get $values ${corner}_clock]}]
        }
        if {$found == 0} {
            error "bank clock report at the $corner corner gave no bank:\n$report"
        }
    }
    file delete $checkpoint
    return $leads
}

proc format_leads {bank leads} {
    return [join [lmap corner {slow fast} {format "%s %+.3f (%.3f before the latest sink)" $corner \
        [dict get $leads $bank $corner] [dict get $leads $bank ${corner}_spread]}] ", "]
}

# Puts a buffer of the trim size between net upper and the clock input of the cell that clocks a bank.
set trims 0
proc add_trim {input upper} {
    global block trims
    set cell [$input getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] bank_trim_$trims]
    lassign [$cell getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block bank_trim_${trims}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr trims
    return $buffer
}

proc remove_trims {input upper buffers} {
    $input disconnect
    $input connect $upper
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# The cell that clocks a bank takes its clock from one level further up the tree, a round at a time, until the
# bank leads its earliest read-data register by the target at both corners, as long as the net above has room
# within the fanout limit of 8. A climb that makes the bank too early spends the skew that the tree has over
# every sink, so buffers of sg13g2_buf_4 then trim it back, one at a time, and the climb is undone if the trimmed
# lead falls short at either corner.
set bank_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set bank_insts [string map {\\ {}} [$inst getName]] $inst
    }
}
set trim_limit [optional_env BANK_CLOCK_TRIMS 3]
set climbs [dict create]
set trimmed [dict create]
set held {}
set leads [measure 0]
# A bank clock is too early when it leads by more than the limit at the slow corner, or comes more than the skew
# budget ahead of the tree's latest sink at either corner.
proc too_early {bank_leads} {
    global lead_limit skew_budget
    return [expr {[dict get $bank_leads slow] > $lead_limit || [dict get $bank_leads slow_spread] > $skew_budget || \
        [dict get $bank_leads fast_spread] > $skew_budget}]
}
proc short {bank_leads} {
    global lead_target
    return [expr {[dict get $bank_leads slow] < [dict get $lead_target slow] || \
        [dict get $bank_leads fast] < [dict get $lead_target fast]}]
}
for {set round 1} {$round <= $climb_limit} {incr round} {
    set moved {}
    dict for {bank bank_leads} $leads {
        if {$bank in $held || ![short $bank_leads]} {
            continue
        }
        set leaf [[[dict get $bank_insts $bank] findITerm A_CLK] getNet]
        set input [clock_input [[net_driver $leaf] getInst]]
        set below [$input getNet]
        set upper_driver [net_driver $below]

        # A climb never passes a clock gate, which would clock the bank ungated. The gate copy of a bank behind
        # one moves up the tree instead, as long as it clocks that bank alone.
        while {$upper_driver ne "" && [string match *gcp* [[[$upper_driver getInst] getMaster] getName]]} {
            if {[load_count $below] != 1} {
                break
            }
            set input [clock_input [$upper_driver getInst]]
            set below [$input getNet]
            set upper_driver [net_driver $below]
        }
        if {$upper_driver eq "" || [clock_input [$upper_driver getInst]] eq "" || \
                [string match *gcp* [[[$upper_driver getInst] getMaster] getName]]} {
            puts "$bank: at the top of its tree or behind a shared clock gate"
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
    set trimming [dict create]
    foreach {bank move} $moved {
        lassign $move input below upper
        if {[too_early [dict get $leads $bank]]} {
            dict set trimming $bank [list $input $below $upper {}]
        } else {
            dict incr climbs $bank
            puts "$bank: round $round, clock from [$upper getName], [format_leads $bank $leads]"
        }
    }
    for {set trim 1} {$trim <= $trim_limit && [dict size $trimming]} {incr trim} {
        dict for {bank entry} $trimming {
            lassign $entry input below upper buffers
            set feed [expr {[llength $buffers] ? [[[lindex $buffers end] findITerm X] getNet] : $upper}]
            lappend buffers [add_trim $input $feed]
            dict set trimming $bank [list $input $below $upper $buffers]
        }
        set leads [measure $round.$trim]
        dict for {bank entry} $trimming {
            lassign $entry input below upper buffers
            if {![too_early [dict get $leads $bank]]} {
                if {[short [dict get $leads $bank]]} {
                    puts "$bank: a climb to [$upper getName] trimmed by [llength $buffers] leads by [format_leads $bank $leads], undone"
                    remove_trims $input $below $buffers
                    lappend held $bank
                } else {
                    dict incr climbs $bank
                    dict set trimmed $bank [llength $buffers]
                    puts "$bank: round $round, clock from [$upper getName] through [llength $buffers] trim buffers, [format_leads $bank $leads]"
                }
                dict unset trimming $bank
            }
        }
    }
    dict for {bank entry} $trimming {
        lassign $entry input below upper buffers
        puts "$bank: a climb to [$upper getName] still leads by [format_leads $bank $leads] after [llength $buffers] trims, undone"
        remove_trims $input $below $buffers
        lappend held $bank
    }
    if {[dict size $trimming]} {
        set leads [measure $round.undone]
    }
}
set leads [measure final]

set lines {}
dict for {bank bank_leads} $leads {
    lappend lines [format "%s lead %s climbs %d trims %d" $bank [format_leads $bank $leads] \
        [expr {[dict exists $climbs $bank] ? [dict get $climbs $bank] : 0}] \
        [expr {[dict exists $trimmed $bank] ? [dict get $trimmed $bank] : 0}]]
}

set channel [open $reports/5_0_bank_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db $out
