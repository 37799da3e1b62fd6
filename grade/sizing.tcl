# Setup repair by sizing alone. With buffering, the released stages string single-fanout rebuffer cells in rows of
# up to 50 on the grade's multiplier and factor-engine paths, each about 0.12 ns: after the tree, at global route
# (519 rebuffer cells on the first trial) and in the post-route rounds, where the first trial's routed base went
# from -0.087 to -0.608 and then -2.093 ns.
rename repair_timing released_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args && "-skip_buffering" ni $args} {
        lappend args -skip_buffering
    }
    released_repair_timing {*}$args
}
