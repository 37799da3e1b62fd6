# ECO 4's stage is ECO 3's run of ECO 2's script with ECO 4's names. ECO 4 adds a register, whose clock pin joins
# a leaf of the clock tree, and the tree stage left that net dont_touch, so the net is freed while the pin is
# connected and held again before the database is written. ECO 3's file stays as it is, because its content
# stamps ECO 3's stage.
set clock_leaves {}

proc free_clock_leaf {iterm net} {
    global clock_leaves
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] eq "CLOCK"
        && [[$iterm getMTerm] getName] eq "CLK"} {
        $net setDoNotTouch 0
        lappend clock_leaves [$net getName]
    }
}

proc hold_clock_leaves {} {
    global block clock_leaves
    foreach name $clock_leaves {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco4: clock net $name is gone"
        }
        $net setDoNotTouch 1
    }
}

set clock_map [list \
    "proc untouchable {iterm net} \{\n" "proc untouchable {iterm net} \{\n    free_clock_leaf \$iterm \$net\n" \
    "\nwrite_db \$out\n" "\nhold_clock_leaves\nwrite_db \$out\n"]

set channel [open [file join [file dirname [info script]] eco3.tcl]]
set text [string map {eco3 eco4 "ECO 3" "ECO 4"} [read $channel]]
close $channel
set text [string map [list "eval \$renamed" "eval \[string map \$clock_map \$renamed\]"] $text]

eval $text
