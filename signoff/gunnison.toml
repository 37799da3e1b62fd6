include = ["signoff/gunnison.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "design.json"

# the flow's output folder (make OUT=build/NAME), for a run with -D build=NAME
[vars]
build = "gunnison"

[files]
synth = "build/$build/1_synth.v"
odb = "build/$build/6_final.odb"
gds = "build/$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_shift.sdc"]
