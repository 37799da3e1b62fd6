# Speed grade at 7.50 ns: ECO 2's function built from its RTL on the released outline, with the spare array
# placed from the floorplan on
include = ["signoff/gunnison_fast.limits.toml", "signoff/gunnison_fast.shared.toml", "signoff/gunnison.power.toml"]
design = "grade/gunnison_fast.json"

# the grade's output folder, for a run with -D build=NAME
[vars]
build = "fast"

[files]
synth = "build/$build/1_synth.v"
odb = "build/$build/6_final.odb"
gds = "build/$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gunnison_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnison_fast_shift.sdc"]
