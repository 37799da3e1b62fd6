# The locked base limits can't be included, because an included file can't override their
# transition limit or clock uncertainty, so the flight limits restate them, tightened.
include = ["signoff/gunnison_flight.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "design.json"

# the base's output folder (make OUT=build/NAME) and the flight's (make FLIGHT_OUT=build/NAME),
# for a run with -D build=NAME -D flight=NAME
[vars]
build = "gunnison"
flight = "flight"

[files]
# no new synthesis: the flight keeps the base netlist
synth = "build/$build/1_synth.v"
odb = "build/$flight/6_final.odb"
gds = "build/$flight/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_flight_shift.sdc"]

# The flight revision adds and resizes cells on the routed base, and leaves its clock tree,
# pins, outline and logic as they are.
[frozen]
start = "build/$build/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# moved instances, at most 3% of the placed cells
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / placed_cells"
max = 3

# Added cells are counted at the area of sg13g2_dlygate4sd3_1, the largest delay cell, and held to
# 10% of the cell area. scripts/flight_hold_area.tcl measures each added cell's own area.
[[goal]]
figure = "hold_buffer_area_pct"
value = "100.0 * cells_added * 16.3296 / cell_area_um2"
max = 10
