# ECO 3 on ECO 2's revision: a waiting clear kept through a reset of one side, and STATUS busy until the
# outcome is loaded, made in metal alone on ECO 2's final database
include = ["signoff/gunnison.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco3.json"

# ECO 2's output folder and ECO 3's, for a run with -D start=NAME -D eco=NAME
[vars]
start = "eco2"
eco = "eco3"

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

# ECO 3 reconnects existing cells and spare cells in metal: every cell keeps its master and site, fill too, and
# the upper clock levels and the grid above Metal4 keep their wires.
[frozen]
start = "build/$start/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
