# ECO 4 on the flight revision with ECO 3: the same metal-only change, made by the same script on the flight's
# final database
include = ["signoff/gunnison_flight.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco4.json"

# ECO 4's output folder, and the flight's with ECO 3 and with ECO 4, for a run with -D eco=NAME -D start=NAME
# -D flight=NAME
[vars]
eco = "eco4"
start = "flight_eco3"
flight = "flight_eco4"

[files]
# ECO 4's patched netlist, as on ECO 3's revision
synth = "build/$eco/1_synth.v"
odb = "build/$flight/6_final.odb"
gds = "build/$flight/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_flight_shift.sdc"]

# as on ECO 3's revision: cells, sites and fill unchanged, the wires above Metal4 kept, and one new clock sink
[frozen]
start = "build/$start/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_c19_flop_0"]
reason = "spare_c19_flop_0 is ECO 4's register clear_issued, clocked from a leaf of the accumulator's gated clock"
