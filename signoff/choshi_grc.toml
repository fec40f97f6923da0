include = ["signoff/choshi_grc.limits.toml", "signoff/choshi_grc_block.toml", "signoff/choshi_grc_banks16.toml"]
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

# coverage: release 1.x's drain reads a group in two passes below 16 banks
[[coverage.exclude]]
module = "grc_drain"
text = ["if (current_pass == 1'(PASSES - 1)) begin"]
reason = "a group is read in two passes only below 16 banks, so at 16 banks current_pass stays 0 and the else arm is never taken"
