source scripts/checks.tcl
set check "standalone sdc"

set views [input_file VIEWS]
set design gunnison
set corners {slow typ fast}
set groups {
    pix_in {pix_valid pix_data*} {}
    pix_out {} {pix_ready}
    lbl_in {lbl_ready} {}
    lbl_out {} {lbl_valid lbl_data*}
    reg_in {reg_req reg_we reg_addr* reg_wdata*} {}
    reg_out {} {reg_ack reg_rdata*}
    scan_in {scan_in*} {}
    scan_out {} {scan_out*}
}

# worst slack of each port group, for one SDC at one corner
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [sram_lefs] {
        read_lef $lef
    }
    read_corner_views $corner
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc [input_file SDC]
    foreach {group from to} $groups {
        foreach side {max min} {
            set arguments [list -path_delay $side -group_path_count 1]
            if {$from ne ""} {
                lappend arguments -from [get_ports $from]
            } else {
                lappend arguments -to [get_ports $to]
            }
            set slacks {}
            foreach path [find_timing_paths {*}$arguments] {
                lappend slacks [sta::time_sta_ui [$path slack]]
            }
            if {[llength $slacks]} {
                puts [format "slack %s %s %.4f" $group $side [tcl::mathfunc::min {*}$slacks]]
            }
        }
    }
    exit
}

# The committed SDC and the delivered SDC of each corner must give the same slack.
set reference [input_file REFERENCE_SDC]
set tolerance [setting SLACK_TOLERANCE 0.001]
set threads 1
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set failures 0
foreach corner $corners {
    set tables {}
    foreach sdc [list $reference $views/${design}_$corner.sdc] {
        if {[catch {exec env CORNER=$corner SDC=$sdc VIEWS=$views openroad -exit -no_init -threads $threads \
            [info script] 2>@1} output]} {
            give_up "the $corner session on $sdc stopped: [lindex [split $output \n] end-1]"
        }
        set table {}
        foreach {line group side slack} [regexp -all -inline -line {^slack (\S+) (\S+) (\S+)$} $output] {
            dict set table "$group $side" $slack
        }
        lappend tables $table
    }
    lassign $tables committed delivered
    if {[dict size $committed] != 2 * [llength $groups] / 3} {
        give_up "the $corner session on $reference gives [dict size $committed] port slacks"
    }
    set worst 0.0
    dict for {key slack} $committed {
        if {![dict exists $delivered $key]} {
            puts "FAIL $check: $corner $key has no slack with ${design}_$corner.sdc"
            incr failures
            continue
        }
        set difference [expr {abs([dict get $delivered $key] - $slack)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            puts [format "FAIL %s: %s %s slack %.4f ns, %.4f ns with the committed SDC" \
                $check $corner $key [dict get $delivered $key] $slack]
            incr failures
        }
    }
    puts [format "%s: %d port slacks, largest difference %.4f ns" $corner [dict size $committed] $worst]
}
if {$failures} {
    exit 1
}
puts "PASS $check: [join $corners {, }] within $tolerance ns of $reference"
