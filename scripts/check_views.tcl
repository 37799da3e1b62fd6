source scripts/checks.tcl
set check views

set views [input_file VIEWS]
set design gunnison
set corners {slow typ fast}
set failures 0

proc bad {file message} {
    global failures
    puts "FAIL views: $file $message"
    incr failures
}

# Reads a file with a command and says so when the command fails.
proc parses {file command} {
    if {[catch {uplevel 1 $command} message]} {
        bad $file "does not parse: [lindex [split $message \n] 0]"
        return 0
    }
    return 1
}

if {![info exists ::env(CORNER)]} {
    set files [list $design.gds $design.v $design.lef]
    foreach corner $corners {
        lappend files ${design}_$corner.lib ${design}_$corner.spef ${design}_$corner.sdc
    }
    set present {}
    foreach file $files {
        if {![file exists $views/$file]} {
            bad $file "is missing"
        } elseif {[file size $views/$file] == 0} {
            bad $file "is empty"
        } else {
            lappend present $file
        }
    }

    # layout
    if {"$design.gds" in $present} {
        if {[catch {exec klayout -zz -rd gds=$views/$design.gds -r scripts/gds_top.py 2>@1} output]} {
            bad $design.gds "does not parse: [lindex [split $output \n] end]"
        } elseif {![regexp -line "^top $design\$" $output]} {
            bad $design.gds "has no single top cell $design: [lindex [split $output \n] 0]"
        }
    }

    # abstract and timing models
    read_lef $tech_lef
    if {"$design.lef" in $present && [parses $design.lef {read_lef $views/$design.lef}]} {
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL" || [llength [$master getMTerms]] == 0} {
            bad $design.lef "has no macro $design with pins"
        }
    }
    foreach corner $corners {
        set file ${design}_$corner.lib
        if {$file in $present && [parses $file {read_liberty $views/$file}]} {
            if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
                bad $file "has no cell $design in library ${design}_$corner"
            }
        }
    }

    # netlist, parasitics and constraints, one corner a session
    set threads 1
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    foreach corner $corners {
        set status [catch {exec env CORNER=$corner openroad -exit -no_init -threads $threads [info script] 2>@1} output]
        puts $output
        set lines [regexp -all -line {^FAIL } $output]
        incr failures $lines
        if {$status && $lines == 0} {
            bad "($corner session)" "stopped: [lindex [split $output \n] end-1]"
        }
    }

    if {$failures} {
        exit 1
    }
    puts "PASS views: [llength $files] files in $views"
    exit 0
}

set corner $::env(CORNER)
set netlist $design.v
set spef ${design}_$corner.spef
set sdc ${design}_$corner.sdc
foreach file [list $netlist $spef $sdc] {
    if {![file exists $views/$file] || [file size $views/$file] == 0} {
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
    read_lef $lef
}
define_corners $corner
read_corner_views $corner
if {![parses $netlist {read_verilog $views/$netlist; link_design $design}]} {
    exit 1
}
if {![parses $spef {read_spef -corner $corner $views/$spef}]} {
    exit 1
}
# Drivers without a load (the spare cells' open outputs) have no wire and are left out (scripts/checks.tcl).
set counts [unannotated_drivers $corner]
if {$counts eq {}} {
    bad $spef "gives no annotation report"
} elseif {[lindex $counts 0] > 0.01 * [llength [get_nets *]]} {
    bad $spef "leaves [lindex $counts 0] drivers with a load unannotated"
} elseif {[lindex $counts 1] > 0} {
    puts "note: $spef leaves [lindex $counts 1] drivers without a load unannotated, which are left out"
}

# The constraints must stand alone: no file sourced, no delay against a pin inside the block.
set channel [open $views/$sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^.*-reference_pin.*$} $text line]} {
    bad $sdc "does not stand alone: $line"
} elseif {[parses $sdc {read_sdc $views/$sdc}]} {
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    if {$clocks ne {clk rclk}} {
        bad $sdc "creates the clocks '$clocks', not clk and rclk"
    }
}

if {$failures} {
    exit 1
}
puts "PASS views: $netlist, $spef and $sdc at the $corner corner"
