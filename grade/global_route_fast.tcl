source [file join [file dirname [info script]] sizing.tcl]
source [file join [file dirname [info script]] .. flow global_route.tcl]
