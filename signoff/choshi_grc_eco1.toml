include = ["signoff/choshi_grc_eco1.limits.toml", "signoff/choshi_grc_block.toml", "signoff/choshi_grc_banks16.toml"]
design = "build/eco1/src/design.json"

# modes; the speed grade has constraints of its own, so they stand in each configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.2's layout, and the synthesis of the patched RTL that its netlist is proved equal to
[files]
synth = "build/eco1/synth/choshi_grc.synth.v"
def = "build/eco1/final/choshi_grc.def"
gds = "build/eco1/final/choshi_grc.gds"

# Release 1.0's flow on the same RTL without release 1.1's patch, as make rebuilds it (its DEF, since the
# database's schema is newer than sign-off's reader). Release 1.2 is laid out anew on release 1.0's
# interface: the same ports, pins, pin order and outline.
[frozen]
start = "build/final/choshi_grc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.0's interface, pin shapes, pin order and outline; the cells and wires inside change"

# the new test must catch the patched copy losing the refusal
[[fault]]
patch = "tests/faults/eco1/no_refusal.patch"
fails = "bench"

# coverage: release 1.x's drain reads a group in two passes below 16 banks
[[coverage.exclude]]
module = "grc_drain"
text = ["if (current_pass == 1'(PASSES - 1)) begin"]
reason = "a group is read in two passes only below 16 banks, so at 16 banks current_pass stays 0 and the else arm is never taken"
