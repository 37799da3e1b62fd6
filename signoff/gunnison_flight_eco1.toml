# ECO 1 on the flight revision: the flight ECO, unchanged, run on ECO 1's final base database
include = ["signoff/gunnison_flight.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco1.json"

# ECO 1's output folder and the flight's, for a run with -D eco=NAME -D flight=NAME
[vars]
eco = "eco1"
flight = "flight_eco1"

[files]
# no new synthesis: the flight keeps ECO 1's netlist
synth = "build/$eco/1_synth.v"
odb = "build/$flight/6_final.odb"
gds = "build/$flight/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_flight_shift.sdc"]

# The flight ECO adds and resizes cells on ECO 1's routed base, and leaves its clock tree, pins, outline and
# logic as they are.
[frozen]
start = "build/$eco/6_final.odb"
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
