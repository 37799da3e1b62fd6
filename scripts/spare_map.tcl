# Lists the die, every placed instance and the routing blockages of database DB for the spare-array picture
# (scripts/spare_map.py), as tab-separated rows in um into OUT:
#   die    x0 y0 x1 y1
#   macro  name x0 y0 x1 y1
#   spare  name x0 y0 x1 y1      (instances named spare_*)
#   cell   name x0 y0 x1 y1      (every other standard cell but fill, tap and decap)
source scripts/checks.tcl
set check "spare map"

set db_path [input_file DB]
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    give_up "environment variable OUT is not set"
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$db_path holds no block"
}

proc box_um {box} {
    return [format "%.3f\t%.3f\t%.3f\t%.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
        [microns [$box yMax]]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

set out [open $::env(OUT) w]
puts $out "die\t[box_um [$block getDieArea]]"
set counts [dict create macro 0 spare 0 cell 0]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "spare_*" $name]} {
        set kind spare
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
        continue
    } elseif {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    puts $out "$kind\t$name\t[box_um [$inst getBBox]]"
    dict incr counts $kind
}
close $out
if {[dict get $counts macro] == 0 || [dict get $counts cell] == 0} {
    give_up "$db_path has [dict get $counts macro] macros and [dict get $counts cell] standard cells placed"
}
puts "spare map: [dict get $counts macro] macros, [dict get $counts spare] spare cells, [dict get $counts cell] other cells into $::env(OUT)"
