source flow/kit.tcl

# The detailed router turns each stored wire into segments and looks ahead for a turn only at a plain point, so a
# turn into a point with an extension joins two segments into one diagonal (DRT-1010). This walk reads every
# wire the same way and counts those segments.
proc diagonal_segments {block} {
    set point $odb::dbWireDecoder_POINT
    set point_ext $odb::dbWireDecoder_POINT_EXT
    set end_decode $odb::dbWireDecoder_END_DECODE
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set opcode [$decoder next]
        set turn 0
        set end {}
        while {$opcode != $end_decode} {
            set begin [expr {$turn ? $end : {}}]
            set end {}
            set turn 0
            set path_ended 0
            while {!$path_ended} {
                if {$opcode == $point} {
                    set xy [lrange [$decoder getPoint] 0 1]
                } elseif {$opcode == $point_ext} {
                    set xy [lrange [$decoder getPoint_ext] 0 1]
                } else {
                    set xy {}
                }
                if {$xy ne {}} {
                    if {$begin eq {}} {
                        set begin $xy
                    } else {
                        set end $xy
                    }
                }
                set opcode [$decoder next]
                if {$end ne {} && $opcode == $point} {
                    set next [lrange [$decoder getPoint] 0 1]
                    set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == [lindex $next 0])}]
                }
                # path, junction, short and virtual wire are opcodes 0 to 3
                if {$opcode <= 3 || $opcode == $end_decode || $turn} {
                    set path_ended 1
                }
            }
            if {$end ne {} && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
                lappend found [list [$net getName] $begin $end]
            }
        }
        $decoder -delete
    }
    return $found
}

read_db [require_env DB]
set block [ord::get_db_block]
set wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wires
    }
}
if {$wires == 0} {
    puts "FAIL wire walk: [require_env DB] holds no routed wire"
    exit 1
}

# A second run extracts first, to show the walk on wires that extraction has reordered.
if {[info exists ::env(EXTRACT_FIRST)] && $::env(EXTRACT_FIRST)} {
    read_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
}

set found [diagonal_segments $block]
set nets [lsort -unique [lmap segment $found {lindex $segment 0}]]
foreach segment [lrange $found 0 9] {
    lassign $segment name begin end
    puts [format "diagonal: %s (%.3f, %.3f) to (%.3f, %.3f)" $name \
        [expr {[lindex $begin 0] / 1000.0}] [expr {[lindex $begin 1] / 1000.0}] \
        [expr {[lindex $end 0] / 1000.0}] [expr {[lindex $end 1] / 1000.0}]]
}
if {[llength $found] > 0} {
    puts "FAIL wire walk: [llength $found] segments on [llength $nets] of $wires routed nets read as diagonal"
    exit 1
}
puts "PASS wire walk: $wires routed nets, no segment reads as diagonal"
