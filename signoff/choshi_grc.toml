include = ["signoff/choshi_grc.limits.toml", "signoff/choshi_grc_block.toml"]
design = "design.json"

# modes; the speed grade has constraints of its own, so they stand in each configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/choshi_grc.synth.v"
def = "build/final/choshi_grc.def"
gds = "build/final/choshi_grc.gds"
