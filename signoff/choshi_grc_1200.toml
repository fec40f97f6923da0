include = ["signoff/choshi_grc_1200.limits.toml", "signoff/choshi_grc_block.toml", "signoff/choshi_grc_banks16.toml"]
design = "$grade/src/design.json"

# the grade's build folder; a trial build elsewhere is judged with -D grade=FOLDER
[vars]
grade = "build/g1200"

[[mode]]
name = "func"
sdc = ["grade1200/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade1200/constraints/shift.sdc"]

# the grade's layout, and the synthesis of its RTL that the netlist is proved equal to
[files]
synth = "$grade/synth/choshi_grc.synth.v"
def = "$grade/final/choshi_grc.def"
gds = "$grade/final/choshi_grc.gds"

# Release 1.0's final layout, as make rebuilds it (its DEF, since the database's schema is newer than
# sign-off's reader). The grade drops into release 1.x's slot, so its ports, pins, pin order and outline
# must be release 1.0's; cells, placement, routing and the clock tree are its own.
[frozen]
start = "build/final/choshi_grc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces release 1.x in the same slot"

# the drain port checked at every edge while release 1.1's bench runs unchanged: held beats, outputs that
# change only with a new beat (through the core reset too), no new beat while CTRL disables the drain, and
# consecutive groups while dr_ready is high
[[extra_bench]]
top = "drain_port_tb"
files = ["$grade/src/model/grc_model_pkg.sv", "$grade/src/tb/grc_traffic_pkg.sv", "$grade/src/tb/choshi_grc_tb.sv",
         "tests/grade1200/drain_port_tb.sv"]
plusargs = ["+test=drain +seed=3", "+test=registers", "+test=core_reset", "+test=fabric_reset +seed=4"]

# LINES cleared while lines stream in, read back between the counts of lines accepted after the write's
# address phase and after its response: a register access performed more than once drops lines
[[extra_bench]]
top = "counter_clear_tb"
files = ["tests/grade1200/counter_clear_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# the read and write clocks of the 20 register-file macros while release 1.1's bench runs unchanged: each
# rises at a clk edge exactly when its enable or scan_en is high, and never between edges
[[extra_bench]]
top = "macro_clock_tb"
files = ["$grade/src/model/grc_model_pkg.sv", "$grade/src/tb/grc_traffic_pkg.sv", "$grade/src/tb/choshi_grc_tb.sv",
         "tests/grade1200/macro_clock_tb.sv"]
plusargs = ["+test=workload", "+test=drain +seed=3", "+test=core_reset", "+test=registers"]
