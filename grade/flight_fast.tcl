# flight limits of the speed grade: 60 ps of hold uncertainty and 1.0 ns of transition at 7.50 ns
set ::env(SDC) constraints/gunnison_flight_fast_func.sdc
set ::env(JUDGE_SDC) "constraints/gunnison_flight_fast_func.sdc constraints/gunnison_flight_fast_shift.sdc"

# budgets and reach of the released flight ECO (eco/flight.tcl), and setup repaired by sizing alone
set ::env(MOVE_LIMIT) 0.03
set ::env(SLEW_MARGIN) 10
set ::env(MAX_DISPLACEMENT) 100

source [file join [file dirname [info script]] eco_fast.tcl]
