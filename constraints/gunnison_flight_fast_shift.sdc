# written by scripts/make_grade.py from constraints/gunnison_flight_shift.sdc; edit that file and run make grade-files
# The flight revision keeps every base constraint and tightens two limits: hold
# uncertainty to 0.06 ns and the transition limit on core nets to 1.0 ns.
source [file join [file dirname [info script]] gunnison_fast_shift.sdc]

set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
