source scripts/checks.tcl
set check "bank clock"

# Liberty views of two corners in one session mix their clock arrivals, so each corner gets a session of its own.
if {![info exists ::env(CORNER)]} {
    set corners {slow fast}
    if {[info exists ::env(SPEF_TYP)]} {
        set corners {slow typ fast}
    }
    run_corners [info script] $corners
}

set corner $::env(CORNER)
read_db [input_file DB]
read_corner_views $corner
source $kit_platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    set parasitics "extracted ($::env($spef_variable))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value < -1e20 || $value > 1e20} {
        give_up "no clock arrives at $pin"
    }
    return $value
}

# The latest sink bounds how early a bank clock may come within the tree's skew limit.
set block [ord::get_db_block]
foreach list {registers gated_registers gates sram_pins network_pins} {
    set $list {}
}
walk [[$block findBTerm clk] getNet]
set latest ""
foreach pin [concat $registers $gated_registers $sram_pins] {
    set value [arrival $pin]
    if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value $pin]
    }
}
if {$latest eq ""} {
    give_up "clk reaches no register"
}
puts [format "  latest clock sink %.3f (%s)" {*}$latest]

# Every bank clock must arrive no later than the earliest of its read-data registers.
set banks 0
set late {}
puts "$corner corner, $parasitics"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bank [$inst getName]
    set registers {}
    foreach pin [get_pins -quiet $bank/A_DOUT*] {
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
            if {[get_property $endpoint is_port]} {
                continue
            }
            set owner [get_full_name $endpoint]
            set owner [string range $owner 0 [string last / $owner]-1]
            foreach clock_pin [get_pins -quiet $owner/CLK] {
                lappend registers [get_full_name $clock_pin]
            }
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        give_up "no read-data register of [string map {\\ {}} $bank]"
    }
    set arrivals [lmap pin $registers {arrival $pin}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set clock [arrival $bank/A_CLK]
    set lead [expr {$earliest - $clock}]
    puts [format "  %-40s clock %.3f  read data %.3f to %.3f (%d registers)  lead %+.3f" [string map {\\ {}} $bank] \
        $clock $earliest [tcl::mathfunc::max {*}$arrivals] [llength $registers] $lead]
    if {$lead < 0} {
        lappend late [string map {\\ {}} $bank]
    }
    incr banks
}
if {$banks == 0} {
    give_up "no SRAM macro in the block"
}
if {[llength $late]} {
    puts "FAIL $corner bank clock after its read-data registers: [join $late {, }]"
    exit 1
}
puts "PASS $corner every bank clock of $banks ahead of its read-data registers"
