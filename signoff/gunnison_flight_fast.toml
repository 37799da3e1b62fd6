# Flight revision of the speed grade, made from the grade's final database by the flight ECO
include = ["signoff/gunnison_flight_fast.limits.toml", "signoff/gunnison_fast.shared.toml", "signoff/gunnison.power.toml"]
design = "grade/gunnison_fast.json"

# the grade's output folder and its flight's, for a run with -D build=NAME -D flight=NAME
[vars]
build = "fast"
flight = "flight_fast"

[files]
# no new synthesis: the flight keeps the grade's netlist
synth = "build/$build/1_synth.v"
odb = "build/$flight/6_final.odb"
gds = "build/$flight/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_flight_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_flight_fast_shift.sdc"]

# The flight adds and resizes cells on the routed grade, and leaves its clock tree, pins, outline and logic as
# they are.
[frozen]
start = "build/$build/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# moved instances, at most 3% of the placed cells
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / placed_cells"
max = 3

# Added cells are counted at the area of sg13g2_dlygate4sd3_1, the largest delay cell, and held to 10% of the
# cell area. scripts/flight_hold_area.tcl measures each added cell's own area.
[[goal]]
figure = "hold_buffer_area_pct"
value = "100.0 * cells_added * 16.3296 / cell_area_um2"
max = 10
