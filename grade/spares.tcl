source [file join [file dirname [info script]] .. flow kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reports [require_env REPORTS]
file mkdir $reports
read_db [require_env IN]
set block [ord::get_db_block]

# array on the stitched placement
source [file join [file dirname [info script]] .. eco spares.tcl]

# The spares keep their sites through every later legalization. The flip-flops stay free of dont_touch until the
# tree is built, since the tree builder stops on a dont_touch register (ODB-0370), and grade/hold_spares.tcl sets it
# again after the tree.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        if {[string match spare_*_flop_* [$inst getName]]} {
            $inst setDoNotTouch 0
            incr spare_flops
        }
    }
}
puts "spare flip-flops released for the tree: $spare_flops"

check_placement -verbose
write_db [require_env OUT]
