# flight limits: 60 ps of hold uncertainty and 1.0 ns of transition, from the flight SDC
set ::env(SDC) constraints/gunnison_flight_func.sdc
set ::env(JUDGE_SDC) "constraints/gunnison_flight_func.sdc constraints/gunnison_flight_shift.sdc"

# The flight may add and resize at most 3% of the placed cells.
set ::env(MOVE_LIMIT) 0.03
set ::env(SLEW_MARGIN) 10
# New and resized cells may land up to 100 um from their repair sites, against 50 um in the base. On the release
# 1.2 base, both flight rounds at 50 um undid the six resizes and the one buffer that would have repaired the last
# net over 1.0 ns (u_train_accum.bank[0].rdata_q[12], 1.034 ns), for want of a free site; at 100 um the first round
# placed them, moved no cell more than 84 um, and left no pin over the limit (record "Flight transition at
# placement"). A 100 um move adds at most about 20 fF to a net at the fitted Metal2 to Metal5 capacitance.
set ::env(MAX_DISPLACEMENT) 100

source [file join [file dirname [info script]] .. flow eco.tcl]
