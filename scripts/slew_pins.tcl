# Pins of database DB over each transition limit of LIMITS (ns) at the slow corner with its extracted parasitics,
# as the flight revision judges them, with the worst pins of the lowest limit.
source scripts/checks.tcl
set check "slew pins"

read_db [input_file DB]
read_corner_views slow
source $kit_platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [optional_env SDC constraints/gunnison_fast_func.sdc]
read_spef [input_file SPEF_SLOW]

set limits [optional_env LIMITS "1.0 0.9"]
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > [tcl::mathfunc::min {*}$limits]} {
        lappend slews [list $slew [get_full_name $pin]]
    }
}
foreach limit $limits {
    set count [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
    puts [format "pins over %.2f ns: %d" $limit $count]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    puts [format "  %.3f ns %s" {*}$entry]
}
