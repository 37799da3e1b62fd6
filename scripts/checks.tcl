source flow/kit.tcl

# number setting from the environment
proc setting {name default} {
    set value $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    if {![string is double -strict $value] || $value < 0} {
        error "$name must be a number of at least 0, not '$value'"
    }
    return $value
}

# Prints the failure of the check named in ::check and leaves with status 1.
proc give_up {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up "environment variable $variable is not set"
    }
    if {![file exists $::env($variable)]} {
        give_up "$variable $::env($variable) does not exist"
    }
    return $::env($variable)
}

# second database, beside the one that read_db loads
proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up "$path holds no block"
    }
    return [$chip getBlock]
}

# Unannotated drivers of corner $corner after read_spef, as the count of those that drive a load and the count of
# those that drive none. A driver with no load has no wire, so no SPEF holds it: the spare cells' open outputs
# (floorplan reference, section Spare cells) and their unused tie cells are such drivers, as is an unloaded port.
# A pin that cannot be found again by its name counts as loaded. Returns {} when the report cannot be read.
proc unannotated_drivers {corner} {
    tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated -name $corner]
    set lines [split $annotation \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> total]} {
        return {}
    }
    set names [lmap line [lrange $lines 1 $total] {string trim $line}]
    if {[llength $names] != $total || [lsearch -exact $names ""] >= 0} {
        return {}
    }
    set unloaded 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
                continue
            }
        }
        incr unloaded
    }
    return [list [expr {$total - $unloaded}] $unloaded]
}

# corner's SPEF, returning its unannotated drivers that drive a load
# A SPEF of another netlist leaves most drivers unannotated, while a few loaded ones may be bare in any SPEF, so up
# to 1% of the nets may go without. Drivers with no load are left out and counted in a note. read_spef files each
# SPEF under its corner's name. Giving it a name of its own with -name detaches it from the corner, and the timing
# then runs without wires.
proc read_extracted {corner path net_count} {
    read_spef -corner $corner $path
    set counts [unannotated_drivers $corner]
    if {$counts eq {}} {
        give_up "no annotation report for $path"
    }
    lassign $counts loaded unloaded
    if {$unloaded > 0} {
        puts "note: $path leaves $unloaded drivers without a load unannotated, which are left out"
    }
    if {$loaded > 0.01 * $net_count} {
        give_up "$path leaves $loaded drivers with a load, of $net_count nets, unannotated"
    }
    return $loaded
}

# a net's wires as their opcodes and data, equal for two nets exactly when their wires are the same
proc wire_code {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    return $code
}

# placed standard cells, no macro, fill, decap, antenna diode, tap or end cap
proc placed_standard_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# Liberty views of one corner, cells and SRAMs alike. One corner a session, because two corners in one
# session mix their clock arrivals.
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C]]

proc read_corner_views {corner} {
    global corner_views kit_refs sram_masters
    if {![dict exists $corner_views $corner]} {
        error "CORNER must be one of [dict keys $corner_views], not $corner"
    }
    lassign [dict get $corner_views $corner] cell_view sram_suffix
    read_liberty $kit_refs/sg13g2_stdcell/lib/$cell_view.lib
    foreach master $sram_masters {
        read_liberty $kit_refs/sg13g2_sram/lib/$master$sram_suffix.lib
    }
}

# Runs the script once for each corner in a session of its own, with CORNER set. Returns the corners
# that failed.
proc each_corner {script corners} {
    set threads [optional_env THREADS 1]
    set failed {}
    foreach corner $corners {
        if {[catch {exec env CORNER=$corner openroad -exit -no_init -threads $threads $script >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    return $failed
}

# the same, then the verdict of the check named in ::check over all corners
proc run_corners {script corners} {
    set failed [each_corner $script $corners]
    if {[llength $failed]} {
        puts "FAIL $::check: [join $failed {, }]"
        exit 1
    }
    puts "PASS $::check: [join $corners {, }]"
    exit 0
}

# clock network
# walk fills registers, gated_registers, gates, sram_pins and network_pins with the clock pins below a net.
proc walk {net {gated 0}} {
    global registers gated_registers gates sram_pins network_pins
    foreach {iterm kind} [clock_loads $net] {
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        lappend network_pins $pin
        switch $kind {
            sram {
                lappend sram_pins $pin
            }
            gate {
                lappend gates $pin
                walk [clock_output $inst] 1
            }
            buffer {
                walk [clock_output $inst] $gated
            }
            default {
                if {$gated} {
                    lappend gated_registers $pin
                } else {
                    lappend registers $pin
                }
            }
        }
    }
}

# a net's pins as instance/pin and port names, sorted
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
