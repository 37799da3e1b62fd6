# ECO 3's stage is ECO 2's script run on ECO 3's change list. Its added nets, messages and report lines take
# ECO 3's name, and ECO 2's file stays as it is, because its content stamps release 1.6's stage. The script
# starts its route phases as new runs of [info script], which is this file, in the same folder as ECO 2's.
set channel [open [file join [file dirname [info script]] eco2.tcl]]
set text [read $channel]
close $channel

set names {
    "set check eco2" "set check eco3"
    "eco2_\$name" "eco3_\$name"
    "\"eco2: " "\"eco3: "
    "written by eco/eco2.tcl" "written by eco/eco3.tcl"
}
set renamed [string map $names $text]
if {[regexp {eco2_\$|"eco2: |set check eco2} $renamed]} {
    error "eco3: ECO 2's script holds a name that the map does not take"
}

eval $renamed
