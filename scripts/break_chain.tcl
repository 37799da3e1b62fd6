source flow/kit.tcl

read_db [require_env IN]

set block [ord::get_db_block]

# chain 3, from scan_out back to scan_in through buffers
set net [[$block findBTerm {scan_out[3]}] getNet]
set flops {}
set steps [llength [$block getInsts]]
while {1} {
    if {[incr steps -1] < 0} {
        error "chain 3 does not reach scan_in"
    }
    if {$net eq "NULL"} {
        error "chain 3 is open after [llength $flops] flops"
    }
    if {"INPUT" in [lmap bterm [$net getBTerms] {$bterm getIoType}]} {
        break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "net [$net getName] of chain 3 has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_sdfrbp* $master]} {
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
    } else {
        error "chain 3 runs into [$inst getName] ($master)"
    }
}
if {[llength $flops] < 3} {
    error "chain 3 holds [llength $flops] flops, too few to break in the middle"
}

# The middle flop shifts its own state, so the chain loops there and the flops before it lose scan_out.
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set scd [$flop findITerm SCD]
$scd disconnect
$scd connect [[$flop findITerm Q] getNet]
puts "chain 3: SCD of [$flop getName] now on its own Q, flop [expr {[llength $flops] - [llength $flops] / 2}]\
    of [llength $flops] from scan_in"

write_db [require_env OUT]
