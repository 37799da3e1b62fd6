# Writes a copy of a database in which one scan flop leaves its chain as an unlinked register would be: the next
# flop's SCD goes back to the flop's own SCD source, and the flop's SCD and SCE go to a tie-low net. The flop keeps
# its clock, reset, D and Q. IN, OUT and INST name the database, the copy and the flop; NETLIST, if set, gets the
# copy's Verilog.
source flow/kit.tcl

read_db [require_env IN]
set block [ord::get_db_block]
set name [require_env INST]
set flop [$block findInst $name]
if {$flop eq "NULL" || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
    error "no scan flop $name"
}

set q [[$flop findITerm Q] getNet]
set scd [[$flop findITerm SCD] getNet]
if {$q eq "NULL" || $scd eq "NULL"} {
    error "$name has no Q or no SCD net"
}
set next {}
foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
    }
}
if {[llength $next] != 1} {
    error "the Q of $name drives [llength $next] SCD pins, not one"
}

set tie NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_tielo* [[$inst getMaster] getName]]} {
        set tie [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$tie eq "NULL"} {
    error "no tie-low cell in the database"
}

set next [lindex $next 0]
$next disconnect
$next connect $scd
foreach pin {SCD SCE} {
    set iterm [$flop findITerm $pin]
    $iterm disconnect
    $iterm connect $tie
}
puts "$name: [[$next getInst] getName]/SCD now on [$scd getName], SCD and SCE of $name on [$tie getName]"

write_db [require_env OUT]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
}
