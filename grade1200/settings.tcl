# choshi_grc_1200, the 1.2 GHz speed grade: read after flow/settings.tcl, whose figures it keeps but for
# the folders, the netlist, the constraints and the outline. The build folder is the grade's own, never
# release 1.x's.
set variant_build [expr {[info exists ::env(FLOW_VARIANT_BUILD)] ? $::env(FLOW_VARIANT_BUILD) : "build/g1200"}]
set results $variant_build/pnr
set netlist $variant_build/synth/choshi_grc.synth.v
set final $variant_build/final
set sdc_file grade1200/constraints/func.sdc

# release 1.0's core (die 197.208 x 133.380 um less the 2.16 um margin), taken as a fixed figure so that
# rows, macro positions, bands and pins come out as release 1.0's; utilization follows from the netlist
set fixed_core {192.888 129.060}

# the ECO rounds repair setup to a floor above zero: the line port's tightest paths carry the delay cells
# of their hold at the fast corner, and a repair that stops at zero leaves them no margin over sign-off
set eco_setup_floor 5
