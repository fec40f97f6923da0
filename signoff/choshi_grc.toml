include = ["signoff/choshi_grc.limits.toml", "signoff/choshi_grc_block.toml"]
design = "design.json"

[files]
synth = "build/synth/choshi_grc.synth.v"
def = "build/final/choshi_grc.def"
gds = "build/final/choshi_grc.gds"
