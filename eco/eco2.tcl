source [file join [file dirname [info script]] .. scripts checks.tcl]
package require json

set check eco2
set work [require_env WORK]
set phase [optional_env ECO2_PHASE patch]
set routed_top Metal4
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# wire decoding
# Patches (RECT) are read from the raw wire, where each is opcode 14 followed by its four offsets, because the
# decoder hands them back only through reference arguments.
proc wire_patches {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            set offsets {}
            for {set k 0} {$k < 4} {incr k} {
                lappend offsets [$wire getData [expr {$index + $k}]]
            }
            lappend patches $offsets
        }
    }
    return $patches
}

proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc via_rects {via x y} {
    set rects {}
    foreach box [$via getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $rects
}

proc layer_width {layer rule} {
    if {$rule ne ""} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# segment between two points, each end extended by its own amount
proc segment_rect {layer half x1 y1 extension1 x2 y2 extension2} {
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
    }
    if {$x1 == $x2} {
        return [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
    }
    return [list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
}

# A wire as groups, one for each path that the router wrote: its operations, in names that another database can
# resolve, and its shapes. Junctions, shorts and virtual wires are not expected from the router and make the
# wire unreadable here.
proc wire_groups {wire} {
    set patches [wire_patches $wire]
    set tech [[[$wire getBlock] getDataBase] getTech]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set groups {}
    set ops {}
    set rects {}
    set patch_rects {}
    set edges {}
    set layer ""
    set rule ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op {
            0 {
                if {[llength $ops]} {
                    lappend groups [dict create ops $ops rects $rects patches $patch_rects edges $edges]
                }
                set edges {}
                set layer [$decoder getLayer]
                set rule ""
                set ops [list [list path [$layer getName] [$decoder getWireType] ""]]
                set rects {}
                set patch_rects {}
                set last ""
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set half [expr {[layer_width $layer $rule] / 2}]
                    set extension $half
                    lappend ops [list point $x $y]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                    set half [expr {[layer_width $layer $rule] / 2}]
                    lappend ops [list point $x $y $extension]
                }
                if {$last ne ""} {
                    lassign $last last_x last_y last_extension
                    lappend edges [list seg [$layer getName] $last_x $last_y $x $y]
                    lappend rects [segment_rect [$layer getName] $half $last_x $last_y $last_extension $x $y $extension]
                }
                set last [list $x $y $extension]
            }
            6 - 7 {
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $last x y
                lappend ops [list [expr {$op == 7 ? "techvia" : "via"}] [$via getName] $via]
                lappend rects {*}[via_rects $via $x $y]
                lassign [via_layers $via] bottom top
                lappend edges [list via $bottom $top $x $y]
                set layer [$tech findLayer [expr {[$layer getName] eq $bottom ? $top : $bottom}]]
                set half [expr {[layer_width $layer $rule] / 2}]
                set last [list $x $y $half]
            }
            8 {
                set patch [lindex $patches 0]
                set patches [lrange $patches 1 end]
                lassign $last x y
                lassign $patch x1 y1 x2 y2
                lappend ops [list rect {*}$patch]
                set rect [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                lappend rects $rect
                lappend patch_rects $rect
                lappend edges [list patch [$layer getName] $x $y]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            }
            11 {
                set layer_rule [$decoder getRule]
                set rule [$layer_rule getNonDefaultRule]
                lset ops 0 3 [$rule getName]
            }
            default {
                error "unsupported wire operation $op"
            }
        }
    }
    if {[llength $ops]} {
        lappend groups [dict create ops $ops rects $rects patches $patch_rects edges $edges]
    }
    return $groups
}

# Writes groups into a net's new wire, resolving layers, vias, rules and pins in the net's own database.
proc write_wire {net groups} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $groups] == 0} {
        return
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach group $groups {
        foreach op [dict get $group ops] {
            switch -- [lindex $op 0] {
                path {
                    lassign $op - layer_name type rule_name
                    set layer [$tech findLayer $layer_name]
                    if {$rule_name eq ""} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                    }
                }
                point {
                    $encoder addPoint {*}[lrange $op 1 end]
                }
                techvia {
                    $encoder addTechVia [$tech findVia [lindex $op 1]]
                }
                via {
                    set via [$block findVia [lindex $op 1]]
                    if {$via eq "NULL"} {
                        set via [odb::dbVia_copy $block [lindex $op 2]]
                    }
                    $encoder addVia $via
                }
                rect {
                    $encoder addRect {*}[lrange $op 1 end]
                }
                iterm {
                    set iterm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
                    if {[$iterm getNet] eq $net} {
                        $encoder addITerm $iterm
                    }
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $op 1]]
                }
            }
        }
    }
    $encoder end
}

proc touches {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc group_touches {group shapes} {
    foreach rect [dict get $group rects] {
        foreach shape $shapes {
            if {[touches $rect $shape]} {
                return 1
            }
        }
    }
    return 0
}

proc group_layers {groups} {
    set layers {}
    foreach group $groups {
        foreach rect [dict get $group rects] {
            dict set layers [lindex $rect 0] 1
        }
    }
    return [dict keys $layers]
}

# pin shapes, by layer, for instance pins and ports
proc pin_shapes {pin} {
    set shapes {}
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set master [$inst getMaster]
        lassign [$inst getLocation] origin_x origin_y
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            give_up "[$inst getName] stands in $orient"
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set xs [list [$box xMin] [$box xMax]]
                set ys [list [$box yMin] [$box yMax]]
                if {$orient in {MY R180}} {
                    set xs [lmap x $xs {expr {$width - $x}}]
                }
                if {$orient in {MX R180}} {
                    set ys [lmap y $ys {expr {$height - $y}}]
                }
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {$origin_x + [tcl::mathfunc::min {*}$xs]}] [expr {$origin_y + [tcl::mathfunc::min {*}$ys]}] \
                    [expr {$origin_x + [tcl::mathfunc::max {*}$xs]}] [expr {$origin_y + [tcl::mathfunc::max {*}$ys]}]]
            }
        }
    } else {
        foreach bpin [[$block findBTerm $pin] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc read_names {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# scratch design for the router
# Every net but those to route is made special, and its wires, patches included, become special wires. The
# router then treats them as fixed, which neither FIXED wires nor dont_touch achieve on a regular net.
if {$phase eq "hold"} {
    read_db $work/patched.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set to_route [dict create]
    foreach name [read_names $work/route_nets.txt] {
        dict set to_route $name 1
    }
    set held 0
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set path_itr [odb::dbWirePathItr]
            set path [odb::dbWirePath]
            set path_shape [odb::dbWirePathShape]
            $path_itr begin $wire
            while {[$path_itr getNextPath $path]} {
                while {[$path_itr getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set origin [$via getBBox]
                        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                            [expr {[$shape yMin] - [$origin yMin]}] NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                            [$shape yMax] NONE
                    }
                    incr boxes
                }
            }
            # the path iterator leaves patches out
            foreach group [wire_groups $wire] {
                foreach rect [dict get $group patches] {
                    lassign $rect layer_name x1 y1 x2 y2
                    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
                    incr boxes
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
        incr held
    }
    puts "eco2: $held nets held with $boxes special shapes"
    write_def $work/scratch.def
    exit
}

# scratch route of the changed nets, on the layers below the held ones
if {$phase eq "route"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [sram_lefs] {
        read_lef $lef
    }
    read_def $work/scratch.def
    set_routing_layers -signal Metal2-$routed_top -clock Metal2-$routed_top
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    global_route -allow_congestion -verbose
    tee -variable router_log [list detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter [setting ROUTE_END_ITERATION 64] -verbose 1]
    set violations unknown
    foreach line [split $router_log \n] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    write_lines $work/route_violations.txt $violations
    write_db $work/routed.odb
    exit
}

set in [require_env IN]
set out [require_env OUT]
set reports [require_env REPORTS]
set stage [file rootname [file tail $out]]
set reach [setting SPARE_REACH 150]
set threads [optional_env THREADS 1]
file mkdir $reports $work

set channel [open [require_env PATCH]]
set patch [json::json2dict [read $channel]]
close $channel
# The spare gates are read under gates or new_gates, and a list with both is refused.
if {![dict exists $patch reconnections]} {
    give_up "the change list has no reconnections"
}
set gate_keys [lmap key {gates new_gates} {expr {[dict exists $patch $key] ? $key : [continue]}}]
if {[llength $gate_keys] != 1} {
    give_up "the change list must hold exactly one of gates and new_gates, not [llength $gate_keys]"
}
set gates [dict get $patch [lindex $gate_keys 0]]

read_db $in
set block [ord::get_db_block]

# names without the escapes that the database keeps
proc plain {name} {
    return [string map {\\ {}} $name]
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
    dict set insts_by_name [plain [$inst getName]] $inst
}
proc find_inst {name} {
    global insts_by_name
    if {![dict exists $insts_by_name [plain $name]]} {
        give_up "no instance $name"
    }
    return [dict get $insts_by_name [plain $name]]
}
proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        give_up "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}
proc driver_net {ref} {
    if {![regexp {^(.+)/([^/]+)$} $ref -> inst_name pin_name]} {
        give_up "driver $ref is not an instance pin"
    }
    set iterm [find_pin [find_inst $inst_name] $pin_name]
    if {![$iterm isOutputSignal]} {
        give_up "driver $ref is not an output"
    }
    if {[$iterm getNet] eq "NULL"} {
        give_up "driver $ref drives no net"
    }
    return [$iterm getNet]
}
proc load_pin {ref} {
    if {![regexp {^(.+)/([^/]+)$} $ref -> inst_name pin_name]} {
        give_up "load $ref is not an instance pin"
    }
    return [find_pin [find_inst $inst_name] $pin_name]
}
proc untouchable {iterm net} {
    foreach object [list [$iterm getInst] $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            give_up "[$object getName] is dont_touch, so [[$iterm getInst] getName]/[[$iterm getMTerm] getName] cannot move"
        }
    }
}

# the start
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# The repair rounds may have put buffers between a driver and the pin, so a pin counts as on the driver's net
# when its net comes from there through buffers alone.
proc buffered_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# reconnections
foreach change [dict get $patch reconnections] {
    foreach key {inst pin old_driver new_driver} {
        if {![dict exists $change $key]} {
            give_up "a reconnection has no $key: $change"
        }
    }
    set iterm [find_pin [find_inst [dict get $change inst]] [dict get $change pin]]
    set old_net [driver_net [dict get $change old_driver]]
    set new_net [driver_net [dict get $change new_driver]]
    if {[buffered_source [$iterm getNet]] ne $old_net} {
        give_up "[dict get $change inst]/[dict get $change pin] is not on the net of [dict get $change old_driver]"
    }
    untouchable $iterm $new_net
    $iterm disconnect
    $iterm connect $new_net
}

# spares
set kinds {inv nand2 nor2 a21oi o21ai mux2 xor2 buf delay flop diode tiehi}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index] && $kind in $kinds} {
        dict lappend spares $kind $inst
    }
}
proc tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_[^_]+_tie\d+$} [$net getName]]}]
}
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set used [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
        } else {
            set used [expr {![tie_net $net]}]
        }
        if {$used} {
            return 0
        }
    }
    return 1
}

# Gates are bound in the list's order, each to the nearest free spare of its kind from the centre of its other
# pins. An input from another gate counts only once that gate is bound. Spares named in SPARE_EXCLUDE are passed
# over, for a spare whose pins a held wire blocks.
set excluded [optional_env SPARE_EXCLUDE ""]
set bound [dict create]
set taken [dict create]
set gate_lines {}
set unbound {}
foreach gate $gates {
    foreach key {name kind inputs loads} {
        if {![dict exists $gate $key]} {
            give_up "a gate has no $key: $gate"
        }
    }
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    if {$kind ni $kinds} {
        give_up "gate $name is of unknown kind $kind"
    }
    if {![dict exists $spares $kind]} {
        give_up "gate $name: no spare of kind $kind"
    }
    set others {}
    dict for {pin source} [dict get $gate inputs] {
        if {[regexp {^gate:(.+)$} $source -> other]} {
            if {[dict exists $bound $other]} {
                lappend others [lindex [dict get $bound $other] 0]
            }
        } else {
            regexp {^(.+)/([^/]+)$} $source -> inst_name pin_name
            driver_net $source
            lappend others [find_pin [find_inst $inst_name] $pin_name]
        }
    }
    foreach load [dict get $gate loads] {
        lappend others [load_pin $load]
    }
    if {[llength $others] == 0} {
        give_up "gate $name has no pin to place it by"
    }
    lassign [centroid $others] x y
    set in_reach {}
    foreach spare [dict get $spares $kind] {
        lassign [location [lindex [$spare getITerms] 0]] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance <= $reach} {
            set busy [expr {[dict exists $taken [$spare getName]] || [$spare getName] in $excluded
                || ![spare_free $spare]}]
            lappend in_reach [list $distance $spare $busy]
        }
    }
    set in_reach [lsort -real -index 0 $in_reach]
    set choice ""
    foreach candidate $in_reach {
        lassign $candidate distance spare busy
        if {!$busy} {
            set choice $spare
            break
        }
    }
    lappend gate_lines [format "gate %s %s at %.1f %.1f: %d spares of its kind in %.0f um" $name $kind $x $y \
        [llength $in_reach] $reach]
    foreach candidate $in_reach {
        lassign $candidate distance spare busy
        lappend gate_lines [format "  %s %.1f um %s" [$spare getName] $distance \
            [expr {$spare eq $choice ? "bound" : ([$spare getName] in $excluded ? "excluded" : ($busy ? "in use" : "free"))}]]
    }
    if {$choice eq ""} {
        lappend unbound $name
        continue
    }
    dict set taken [$choice getName] 1
    set output ""
    if {[dict exists $gate output_pin] && [dict get $gate output_pin] ne ""} {
        set output [find_pin $choice [dict get $gate output_pin]]
    }
    dict set bound $name [list [expr {$output eq "" ? [lindex [$choice getITerms] 0] : $output}] $choice $gate]
}
if {[llength $gate_lines] == 0} {
    set gate_lines [list "no gates"]
}
write_lines $reports/${stage}_spares.txt $gate_lines
puts [join $gate_lines \n]
if {[llength $unbound]} {
    give_up "no free spare within $reach um for [join $unbound {, }]"
}

# A spare's own dont_touch is cleared, and so for the moment is that of its tie net, which it leaves.
# A spare that global_connect skipped while it was dont_touch comes without supply nets, which the finishing
# stage's global_connect then adds, so such spares are listed in the report.
set spares_used {}
set spares_unpowered {}
dict for {name binding} $bound {
    lassign $binding output spare gate
    lappend spares_used "[$spare getName] $name"
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend spares_unpowered [$spare getName]
            break
        }
    }
    $spare setDoNotTouch 0
    if {[dict exists $gate output_pin] && [dict get $gate output_pin] ne ""} {
        set net [odb::dbNet_create $block eco2_$name]
        if {$net eq "NULL"} {
            give_up "net eco2_$name could not be created"
        }
        $output disconnect
        $output connect $net
    }
}
write_lines $reports/spares_used.txt [concat [list "# spare gate, written by eco/eco2.tcl"] $spares_used]
dict for {name binding} $bound {
    lassign $binding output spare gate
    dict for {pin source} [dict get $gate inputs] {
        set iterm [find_pin $spare $pin]
        if {[regexp {^gate:(.+)$} $source -> other]} {
            if {![dict exists $bound $other]} {
                give_up "gate $name takes $pin from gate $other, which is not in the list"
            }
            set net [[lindex [dict get $bound $other] 0] getNet]
        } else {
            set net [driver_net $source]
        }
        set tie [$iterm getNet]
        set held [expr {[tie_net $tie] && [$tie isDoNotTouch]}]
        if {$held} {
            $tie setDoNotTouch 0
        }
        untouchable $iterm $net
        $iterm disconnect
        $iterm connect $net
        if {$held} {
            $tie setDoNotTouch 1
        }
    }
    foreach load [dict get $gate loads] {
        set iterm [load_pin $load]
        set net [$output getNet]
        untouchable $iterm $net
        $iterm disconnect
        $iterm connect $net
    }
}

# changed nets
# A net that only lost pins keeps its wires less the branches that served them alone. Every other changed net
# is routed afresh, which a net with wires on the held layers cannot be.
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    if {$pins ne $before} {
        set removed [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
        set added [lmap pin $pins {expr {$pin in $before ? [continue] : $pin}}]
        dict set changed $name [list $net $removed $added]
    }
}

# box of every shape that the change adds or removes, for the final rule check
set changed_box {}
proc cover {groups} {
    global changed_box
    foreach group $groups {
        foreach rect [dict get $group rects] {
            lassign $rect - x1 y1 x2 y2
            if {$changed_box eq ""} {
                set changed_box [list $x1 $y1 $x2 $y2]
            } else {
                lassign $changed_box bx1 by1 bx2 by2
                set changed_box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] \
                    [expr {max($by2, $y2)}]]
            }
        }
    }
}

proc held {layers} {
    global held_layers
    return [lmap layer $layers {expr {$layer in $held_layers ? $layer : [continue]}}]
}

# Each path of the router is one segment, via or patch, so the wire is pruned path by path: a path that meets the
# rest at one node at most and touches no kept pin goes, until none is left, and a patch goes with its node. The
# result must still join every kept pin and no longer touch a removed one, or the net is routed afresh.
proc trim {net removed} {
    set groups [wire_groups [$net getWire]]
    set kept_pins {}
    foreach pin [net_pins $net] {
        lappend kept_pins [pin_shapes $pin]
    }
    set removed_pins {}
    foreach pin $removed {
        lappend removed_pins {*}[pin_shapes $pin]
    }

    # nodes of each path, with segments split where another path ends on them
    set points [dict create]
    foreach group $groups {
        if {[llength [dict get $group edges]] != 1} {
            return ""
        }
        set edge [lindex [dict get $group edges] 0]
        switch [lindex $edge 0] {
            seg {
                lassign $edge - layer x1 y1 x2 y2
                dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
            }
            via {
                lassign $edge - bottom top x y
                dict lappend points $bottom [list $x $y]
                dict lappend points $top [list $x $y]
            }
        }
    }
    set nodes {}
    set fixed {}
    set all_kept [concat {*}$kept_pins]
    foreach group $groups {
        set edge [lindex [dict get $group edges] 0]
        switch [lindex $edge 0] {
            seg {
                lassign $edge - layer x1 y1 x2 y2
                set on {}
                foreach point [lsort -unique [dict get $points $layer]] {
                    lassign $point x y
                    if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)) ||
                        ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
                        lappend on "$layer $x $y"
                    }
                }
                lappend nodes $on
            }
            via {
                lassign $edge - bottom top x y
                lappend nodes [list "$bottom $x $y" "$top $x $y"]
            }
            patch {
                lassign $edge - layer x y
                lappend nodes [list "$layer $x $y"]
            }
        }
        lappend fixed [group_touches $group $all_kept]
    }

    set count [llength $groups]
    set kept [lrepeat $count 1]
    set pruned 1
    while {$pruned} {
        set pruned 0
        set users [dict create]
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $kept $i] && [lindex [dict get [lindex $groups $i] edges] 0 0] ne "patch"} {
                foreach node [lindex $nodes $i] {
                    dict lappend users $node $i
                }
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $kept $i] || [lindex $fixed $i] || [lindex [dict get [lindex $groups $i] edges] 0 0] eq "patch"} {
                continue
            }
            set joined 0
            foreach node [lindex $nodes $i] {
                if {[llength [dict get $users $node]] > 1} {
                    incr joined
                }
            }
            if {$joined <= 1} {
                lset kept $i 0
                set pruned 1
                break
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex [dict get [lindex $groups $i] edges] 0 0] eq "patch" && ![dict exists $users [lindex $nodes $i 0]]} {
            lset kept $i 0
        }
    }

    set keep {}
    set drop {}
    foreach group $groups flag $kept {
        if {$flag} {
            if {[group_touches $group $removed_pins]} {
                return ""
            }
            lappend keep $group
        } else {
            lappend drop $group
        }
    }

    # the kept paths must form one piece that reaches every kept pin
    set count [llength $keep]
    set piece [lrepeat $count 0]
    if {$count > 0} {
        lset piece 0 1
        set queue {0}
        while {[llength $queue]} {
            set i [lindex $queue 0]
            set queue [lrange $queue 1 end]
            for {set j 0} {$j < $count} {incr j} {
                if {![lindex $piece $j] && [group_touches [lindex $keep $j] [dict get [lindex $keep $i] rects]]} {
                    lset piece $j 1
                    lappend queue $j
                }
            }
        }
    }
    if {0 in $piece} {
        return ""
    }
    foreach shapes $kept_pins {
        set reached 0
        foreach group $keep {
            if {[group_touches $group $shapes]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            return ""
        }
    }
    return [list $keep $drop]
}

set to_route {}
set trimmed {}
set net_lines {}
set start_layers [dict create]
dict for {name entry} $changed {
    lassign $entry net removed added
    set wire [$net getWire]
    set old_layers [expr {$wire eq "NULL" ? {} : [group_layers [wire_groups $wire]]}]
    dict set start_layers $name $old_layers
    set result ""
    if {[llength [net_pins $net]] < 2} {
        set result [list {} [expr {$wire eq "NULL" ? {} : [wire_groups $wire]}]]
    } elseif {[llength $added] == 0 && $wire ne "NULL"} {
        set result [trim $net $removed]
    }
    if {$result ne ""} {
        lassign $result keep drop
        if {[llength [held [group_layers $drop]]]} {
            give_up "$name would lose wires on [join [held [group_layers $drop]] {, }]"
        }
        cover $drop
        write_wire $net $keep
        lappend trimmed $net
        lappend net_lines "trimmed $name: [llength $drop] of [expr {[llength $keep] + [llength $drop]}] paths removed,\
            pins removed [join $removed { }]"
        continue
    }
    if {[llength [held $old_layers]]} {
        give_up "$name must be routed again, but its wires reach [join [held $old_layers] {, }]"
    }
    if {$wire ne "NULL"} {
        cover [wire_groups $wire]
        odb::dbWire_destroy $wire
    }
    lappend to_route $net
    lappend net_lines "routed $name: pins removed [join $removed { }]; pins added [join $added { }]"
}
puts "eco2: [dict size $changed] nets changed, [llength $to_route] to route, [llength $trimmed] trimmed"

# scratch route and splice
# A trimmed net that the route's violations name is routed afresh in one more round, if its wires stay below
# the held layers, because what is left of it can stand in the way of the pin that it lost.
set violations 0
set rounds 0
while {[llength $to_route]} {
    write_lines $work/route_nets.txt [lmap net $to_route {$net getName}]
    write_db $work/patched.odb
    foreach step {hold route} {
        exec env ECO2_PHASE=$step WORK=$work openroad -exit -no_init -threads $threads [info script] \
            >@ stdout 2>@ stderr
    }
    incr rounds
    set violations [read_names $work/route_violations.txt]
    if {$violations eq "0" || $rounds > 1} {
        break
    }
    set channel [open $work/route_drc.rpt]
    set named [dict create]
    foreach {- sources} [regexp -all -inline -line {srcs:(.*)$} [read $channel]] {
        foreach source [split [string trim $sources] " "] {
            if {[string match net:* $source]} {
                dict set named [string range $source 4 end] 1
            }
        }
    }
    close $channel
    set again {}
    foreach net $trimmed {
        set name [$net getName]
        if {[dict exists $named $name] && [llength [held [dict get $start_layers $name]]] == 0} {
            lappend again $net
        }
    }
    if {[llength $again] == 0} {
        break
    }
    foreach net $again {
        set trimmed [lsearch -all -inline -exact -not $trimmed $net]
        if {[$net getWire] ne "NULL"} {
            cover [wire_groups [$net getWire]]
            odb::dbWire_destroy [$net getWire]
        }
        lappend to_route $net
        lappend net_lines "routed [$net getName] again in round 2"
    }
}
if {[llength $to_route]} {
    set scratch [read_block $work/routed.odb]
    foreach net $to_route {
        set routed [$scratch findNet [$net getName]]
        if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
            give_up "the scratch route left [$net getName] without wires"
        }
        set groups [wire_groups [$routed getWire]]
        if {[llength [held [group_layers $groups]]]} {
            give_up "[$net getName] was routed on [join [held [group_layers $groups]] {, }]"
        }
        cover $groups
        write_wire $net $groups
    }
}

# The scratch route saw the held wires only as special wires, so the rule check runs again on the real wires
# around every added and removed shape.
set drc_violations 0
if {$changed_box ne ""} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    lassign $changed_box x1 y1 x2 y2
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $reports/${stage}_drc.rpt
    set channel [open $reports/${stage}_drc.rpt]
    set drc_violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# checks against the start
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]

set start [read_block $in]
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend cells_changed $name
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    lappend cells_changed "count [dict size $cells_before] to [llength [$block getInsts]]"
}

set wires_changed {}
set clocks_changed {}
set unexpected {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set start_net [$start findNet $name]
    set before [expr {$start_net eq "NULL" ? "" : [wire_code $start_net]}]
    if {$before ne [wire_code $net]} {
        lappend wires_changed $name
        if {[$net getSigType] eq "CLOCK" || ($start_net ne "NULL" && [$start_net getSigType] eq "CLOCK")} {
            lappend clocks_changed $name
        }
        if {![dict exists $changed $name]} {
            lappend unexpected $name
        }
    }
}

proc special_code {net} {
    set code {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend code [$via getName]
            } else {
                lappend code [[$box getTechLayer] getName]
            }
            lappend code [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $code
}
set specials_changed {}
foreach net [$start getNets] {
    if {[$net isSpecial]} {
        set now [$block findNet [$net getName]]
        if {$now eq "NULL" || [special_code $now] ne [special_code $net]} {
            lappend specials_changed [$net getName]
        }
    }
}

write_db $out

# summary
set lines [list \
    "route_violations $violations" \
    "antenna_violations $antennas" \
    "drc_check_violations $drc_violations" \
    "reconnections [llength [dict get $patch reconnections]]" \
    "spares_used [llength $spares_used]" \
    "spares_without_supply [llength $spares_unpowered]" \
    "nets_changed [dict size $changed]" \
    "nets_routed [llength $to_route]" \
    "route_rounds $rounds" \
    "nets_trimmed [llength $trimmed]" \
    "nets_with_changed_wires [llength $wires_changed]" \
    "clock_nets_changed [llength $clocks_changed]" \
    "unlisted_nets_changed [llength $unexpected]" \
    "special_nets_changed [llength $specials_changed]" \
    "cells_changed [llength $cells_changed]"]
foreach spare $spares_used {
    lappend lines "spare $spare"
}
foreach spare $spares_unpowered {
    lappend lines "spare_without_supply $spare"
}
foreach line $net_lines {
    lappend lines "net $line"
}
foreach name $wires_changed {
    lappend lines "wires_changed $name"
}
write_lines $reports/$stage.txt $lines
puts [join $lines \n]

set failures {}
if {$violations ne "0"} {
    lappend failures "detailed route left $violations violations"
}
if {$drc_violations != 0} {
    lappend failures "rule check found $drc_violations violations around the change"
}
if {$antennas != 0} {
    lappend failures "$antennas antenna violations"
}
if {[llength $unexpected]} {
    lappend failures "wires changed on nets outside the change: [lrange $unexpected 0 9]"
}
if {[llength $specials_changed]} {
    lappend failures "special wires changed on [join $specials_changed {, }]"
}
if {[llength $cells_changed]} {
    lappend failures "[llength $cells_changed] cells changed: [lrange $cells_changed 0 9]"
}
if {[llength $failures]} {
    file rename -force $out [file rootname $out]_rejected.odb
    give_up "[join $failures {; }]; the database is kept as [file rootname $out]_rejected.odb"
}
