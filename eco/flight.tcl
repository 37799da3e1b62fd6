# flight limits: 60 ps of hold uncertainty and 1.0 ns of transition, from the flight SDC
set ::env(SDC) constraints/gunnison_flight_func.sdc
set ::env(JUDGE_SDC) "constraints/gunnison_flight_func.sdc constraints/gunnison_flight_shift.sdc"

# The flight may add and resize at most 3% of the placed cells.
set ::env(MOVE_LIMIT) 0.03
set ::env(SLEW_MARGIN) 10

source [file join [file dirname [info script]] .. flow eco.tcl]
