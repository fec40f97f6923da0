include = ["signoff/choshi_grc_eco1.limits.toml", "signoff/choshi_grc_block.toml", "signoff/choshi_grc_banks16.toml"]
design = "build/eco1/src/design.json"

# modes; the speed grade has constraints of its own, so they stand in each configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO's layout, and the synthesis of the patched RTL that its netlist is proved equal to
[files]
synth = "build/eco1/synth/choshi_grc.synth.v"
def = "build/eco1/final/choshi_grc.def"
gds = "build/eco1/final/choshi_grc.gds"

# Release 1.0's final layout, as make rebuilds it. Its DEF is read, since the database's schema is newer
# than sign-off's reader. The fill that gives way to the new cells needs no except, because the placement
# item leaves fill and decap cells out.
[frozen]
start = "build/final/choshi_grc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the register port's logic only: no port, pin, cell place or clock-tree cell may change"

# The plan: eight logic cells (offset decode 2, refusal 3, next state of state[0], state[1] and request 3),
# no fill added since each cell takes a run of fill of its own width, and no repair cell, since the
# changed paths keep over 1.9 ns of setup and 20 ps of hold. The rerouted nets are the eight new ones and
# the thirteen that gain or lose a pin: six address bits, phase_valid, state[0], the IDLE-or-WAIT term,
# request, and the three old next-state nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 21

# the new test must catch the patched copy losing the refusal
[[fault]]
patch = "tests/faults/eco1/no_refusal.patch"
fails = "bench"

# coverage: release 1.x's drain reads a group in two passes below 16 banks
[[coverage.exclude]]
module = "grc_drain"
text = ["if (current_pass == 1'(PASSES - 1)) begin"]
reason = "a group is read in two passes only below 16 banks, so at 16 banks current_pass stays 0 and the else arm is never taken"
