# ECO 4 on ECO 3's revision: an acknowledged clear kept until its count-word write is in the bank, through a
# reset of either side alone, made in metal alone on ECO 3's final database
include = ["signoff/gunnison.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco4.json"

# ECO 3's output folder and ECO 4's, for a run with -D start=NAME -D eco=NAME
[vars]
start = "eco3"
eco = "eco4"

[files]
synth = "build/$eco/1_synth.v"
odb = "build/$eco/6_final.odb"
gds = "build/$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_shift.sdc"]

# ECO 4 reconnects existing cells and spare cells in metal: every cell keeps its master and site, fill too, and
# the upper clock levels and the grid above Metal4 keep their wires. The clock tree gains one sink, the spare
# flop that ECO 4 takes as the register clear_issued, on a leaf net of the accumulator's gated clock.
[frozen]
start = "build/$start/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_c19_flop_0"]
reason = "spare_c19_flop_0 is ECO 4's register clear_issued, clocked from a leaf of the accumulator's gated clock"
