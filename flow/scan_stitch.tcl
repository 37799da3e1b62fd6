set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_report_dir build/gunnison/reports
if {[info exists ::env(REPORTS)]} {
    set scan_report_dir $::env(REPORTS)
}
file mkdir $scan_report_dir

# ports
set scan_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "scan stitch: port $name is missing"
        }
        lappend scan_ports $port
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_domain {net} {
    foreach port [$net getBTerms] {
        if {[$port getName] in {clk rclk}} {
            return [$port getName]
        }
    }
    return unknown
}

# A flop is clocked from clk or rclk directly, or from a clock gate whose own CLK is on one of them.
proc clock_domain {net} {
    set domain [port_domain $net]
    set driver [net_driver $net]
    if {$domain eq "unknown" && $driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
        set domain [port_domain [[[$driver getInst] findITerm CLK] getNet]]
    }
    return $domain
}

# scan flops by domain
set clock_domains {}
set flops [dict create clk {} rclk {}]
set scan_flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^sg13g2_sdfrbpq?_\d+$} $master]} {
        error "scan stitch: $name is a $master, which has no place in a chain"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan stitch: $name has no clock"
    }
    set clock_name [$clock getName]
    if {![dict exists $clock_domains $clock_name]} {
        dict set clock_domains $clock_name [clock_domain $clock]
    }
    set domain [dict get $clock_domains $clock_name]
    if {$domain eq "unknown"} {
        error "scan stitch: $name is clocked by $clock_name, which is in no known domain"
    }
    set box [$inst getBBox]
    dict lappend flops $domain [list $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr scan_flop_count
}
if {$scan_flop_count == 0} {
    error "scan stitch: no scan flop found"
}

# Columns of equal count are walked up and down in turn. Their width is near sqrt(3 * area / count), which keeps
# a link close to the spacing of the flops, and their number is even, so a chain starts and ends on the south
# side of its region, next to the scan ports.
proc snake {flops} {
    set count [llength $flops]
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]
    set columns [expr {max(1, min($columns, $count))}]

    set by_x [lsort -real -index 1 $flops]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 2 $direction [lrange $by_x $first $last]]
    }
    return $order
}

# sync_2ff and reset_sync name their registers stage1, stage2 and so on, and only they do.
proc synchronizer_stage {name} {
    return [regexp {\.stage\d_reg(\\?\[\d+\\?\])?$} $name]
}

# Sign-off's crossing check fails a chain whose last flop, the one on scan_out, is any synchronizer stage but
# the last, which then feeds a port besides its next stage. No chain ends on a synchronizer register, and the
# nearest flop before it takes the last place instead.
proc end_off_synchronizer {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![synchronizer_stage [lindex $order $index 0]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "scan stitch: every flop of a chain is a synchronizer stage"
}

# chains 0 to 6 in bands of the clk flops from west to east, chain 7 for rclk
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set rclk_flops [dict get $flops rclk]
if {[llength $clk_flops] < 7 || [llength $rclk_flops] == 0} {
    error "scan stitch: [llength $clk_flops] clk and [llength $rclk_flops] rclk flops cannot fill eight chains"
}

set band_count 7
set base [expr {[llength $clk_flops] / $band_count}]
set extra [expr {[llength $clk_flops] % $band_count}]
set first 0
set chains {}
for {set band 0} {$band < $band_count} {incr band} {
    set size [expr {$base + ($band < $extra)}]
    set band_flops [lrange $clk_flops $first [expr {$first + $size - 1}]]
    lappend chains [list clk [end_off_synchronizer [snake $band_flops]]]
    incr first $size
}
lappend chains [list rclk [end_off_synchronizer [snake $rclk_flops]]]

# tie-low drivers of scan_out
# Synthesis drives each scan_out bit through a buffer from a shared tie-low cell. The buffer goes, and the
# tie cell with its net once nothing else reads them.
proc drop_constant_driver {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    set constant {}
    set driver [net_driver $net]
    while {1} {
        if {$driver eq "NULL"} {
            error "scan stitch: [$port getName] has no tie-low cell behind it"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend constant [list $inst [$driver getNet]]
        if {[string match sg13g2_tielo* $master]} {
            break
        }
        if {![string match sg13g2_buf_* $master]} {
            error "scan stitch: [$port getName] is driven by [$inst getName] ($master), not by a tie-low cell"
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
    }

    $port disconnect
    foreach cell $constant {
        lassign $cell inst output
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

proc pin_location {port} {
    set box [$port getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc connect_scd {inst net} {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
}

# stitching
set expected_scd {}
set chain_lines {}
set order_lines {}
set stitched 0
set wire_total 0.0
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [lindex $chains $chain] domain order
    lassign [lrange $scan_ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] scan_in scan_out

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous [pin_location $scan_in]
    set wire 0.0
    set index 0
    foreach flop $order {
        lassign $flop name x y
        set inst [$block findInst $name]
        connect_scd $inst $net
        dict set expected_scd $name [$net getId]
        lappend order_lines "$chain $index [string map {\\ {}} $name]"
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        set previous [list $x $y]
        set net [q_net $inst]
        incr index
        incr stitched
    }

    drop_constant_driver $scan_out
    $scan_out connect $net
    lassign [pin_location $scan_out] x y
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set wire_total [expr {$wire_total + $wire}]

    set first_name [string map {\\ {}} [lindex $order 0 0]]
    set last_name [string map {\\ {}} [lindex $order end 0]]
    puts "scan chain $chain: [llength $order] flops, $domain, [format %.0f $wire] um, $first_name to $last_name"
    lappend chain_lines [format "%-5d  %-6s  %6d  %9.0f  %s  %s" $chain $domain [llength $order] $wire \
        $first_name $last_name]
}

# checks
if {$stitched != $scan_flop_count} {
    error "scan stitch: $stitched of $scan_flop_count scan flops stitched"
}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set net [[$inst findITerm SCD] getNet]
    if {![dict exists $expected_scd $name] || $net eq "NULL" || [$net getId] != [dict get $expected_scd $name]} {
        error "scan stitch: $name is left unstitched"
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set last [lindex $chains $chain 1 end 0]
    if {[synchronizer_stage $last]} {
        error "scan stitch: chain $chain ends on the synchronizer stage $last"
    }
}

# reports
set channel [open $scan_report_dir/scan_chains.txt w]
puts $channel "scan flops $scan_flop_count, link length [format %.0f $wire_total] um"
puts $channel ""
puts $channel [format "%-5s  %-6s  %6s  %9s  %s" chain domain flops "wire (um)" "first flop, last flop"]
puts $channel [join $chain_lines \n]
close $channel

set channel [open $scan_report_dir/scan_chains_order.txt w]
puts $channel [join $order_lines \n]
close $channel
