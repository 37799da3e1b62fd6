# ECO 1 on the base: the reject count and ID revision 2, made on release 1.3's final database
include = ["signoff/gunnison.limits.toml", "signoff/gunnison.shared.toml", "signoff/gunnison.power.toml"]
design = "eco/gunnison_eco1.json"

# the base's output folder and ECO 1's, for a run with -D build=NAME -D eco=NAME
[vars]
build = "gunnison"
eco = "eco1"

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

# ECO 1 adds registers, their logic, their clock leaves and the spare-cell array on the routed base, and leaves the
# rest of its clock tree, pins and outline as they are.
[frozen]
start = "build/$build/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_reg_file.reject_count*", "u_label_out.reject_event_reg", "eco1_clock_leaf_*", "spare_*_flop_*"]
reason = "the new REJECT_COUNT and reject event registers join the tree under new leaf buffers of at most 8 sinks, driven from the input nets of sibling leaves, or on a sibling leaf that has room; the spare flops of the spare-cell array have their clock pins tied low and stay off the tree until a later fix joins one to a leaf nearby"
