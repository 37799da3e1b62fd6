source [file join [file dirname [info script]] .. flow kit.tcl]

set sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set reports [require_env REPORTS]
file mkdir $reports
set lead_target [optional_env BANK_CLOCK_LEAD 0.05]
set lead_limit [optional_env BANK_CLOCK_LEAD_MAX 0.30]
set climb_limit [optional_env BANK_CLOCK_CLIMBS 4]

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

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value < -1e20 || $value > 1e20} {
        error "no clock arrives at $pin"
    }
    return $value
}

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

# read-data registers of each bank
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set registers {}
    foreach pin [get_pins -quiet $name/A_DOUT*] {
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
            if {[get_property $endpoint is_port]} {
                continue
            }
            set owner [get_property $endpoint full_name]
            set owner [string range $owner 0 [string last / $owner]-1]
            foreach clock_pin [get_pins -quiet $owner/CLK] {
                lappend registers [get_full_name $clock_pin]
            }
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        error "no read-data register found for $name"
    }
    lappend banks $name $registers
}

proc bank_lead {bank registers} {
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {arrival $pin}]]
    return [expr {$earliest - [arrival $bank/A_CLK]}]
}

# The cell that clocks a bank takes its clock from one level further up the tree until the bank leads its
# earliest read-data register by the target, as long as the net above has room within the fanout limit of 8. A
# climb that would lead by more than the limit is undone, since it spends the skew that the tree has over every
# sink.
set climbs [dict create]
foreach {bank registers} $banks {
    dict set climbs $bank 0
    while {[bank_lead $bank $registers] < $lead_target && [dict get $climbs $bank] < $climb_limit} {
        set leaf [[[$block findInst $bank] findITerm A_CLK] getNet]
        set input [clock_input [[net_driver $leaf] getInst]]
        set below [$input getNet]
        set upper_driver [net_driver $below]
        if {$upper_driver eq "" || [clock_input [$upper_driver getInst]] eq ""} {
            puts "$bank: at the top of its tree"
            break
        }
        set upper [[clock_input [$upper_driver getInst]] getNet]
        if {[load_count $upper] >= 8} {
            puts "$bank: [$upper getName] has 8 loads"
            break
        }
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        if {[bank_lead $bank $registers] > $lead_limit} {
            puts [format "%s: a climb to %s leads by %.3f ns, undone" $bank [$upper getName] [bank_lead $bank $registers]]
            $input disconnect
            $input connect $below
            estimate_parasitics -placement
            break
        }
        dict incr climbs $bank
    }
}

# every bank once all have climbed
set lines {}
foreach {bank registers} $banks {
    set arrivals [lmap pin $registers {arrival $pin}]
    lappend lines [format "%s clock %.3f read_data %.3f to %.3f lead %.3f climbs %d" [string map {\\ {}} $bank] \
        [arrival $bank/A_CLK] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [bank_lead $bank $registers] [dict get $climbs $bank]]
}

set channel [open $reports/5_0_bank_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db [require_env OUT]
