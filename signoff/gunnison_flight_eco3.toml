# ECO 3 on the flight revision with ECO 2: the same metal-only change, made by the same script on the flight's
# final database
include = ["signoff/gunnison_flight.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco3.json"

# ECO 3's output folder, and the flight's with ECO 2 and with ECO 3, for a run with -D eco=NAME -D start=NAME
# -D flight=NAME
[vars]
eco = "eco3"
start = "flight_eco2"
flight = "flight_eco3"

[files]
# ECO 3's patched netlist, as on ECO 2's revision
synth = "build/$eco/1_synth.v"
odb = "build/$flight/6_final.odb"
gds = "build/$flight/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_flight_shift.sdc"]

# as on ECO 2's revision: cells, sites and fill unchanged, and the wires above Metal4 kept
[frozen]
start = "build/$start/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
