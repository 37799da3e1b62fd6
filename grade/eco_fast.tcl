# The released post-route rounds, with setup repaired by sizing alone. With buffering, the first round on the
# grade's first routed base strung rebuffer cells 50 stages deep on a factor-engine path and took setup from
# -0.087 to -0.608 ns.
rename repair_timing released_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering
    }
    released_repair_timing {*}$args
}

source [file join [file dirname [info script]] .. flow eco.tcl]
