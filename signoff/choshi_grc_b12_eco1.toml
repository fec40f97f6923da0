include = ["signoff/choshi_grc_b12_eco1.limits.toml", "signoff/choshi_grc_block.toml"]
design = "$b12e/src/design.json"

# release 3.2's build folder; so far its RTL copy and bench are built, and its layout is the next step
[vars]
b12e = "build/b12_eco1"

[[mode]]
name = "func"
sdc = ["b12/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["b12/constraints/shift.sdc"]

[files]
synth = "$b12e/synth/choshi_grc.synth.v"
def = "$b12e/final/choshi_grc.def"
gds = "$b12e/final/choshi_grc.gds"

# the refusal of writes to ID, OCCUPANCY and CONFIG taken out of the patched copy: the read-only test and
# the register test must catch it
[[fault]]
patch = "tests/faults/b12_eco1/no_refusal.patch"
fails = "bench"
