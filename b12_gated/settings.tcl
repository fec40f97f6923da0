# choshi_grc_b12_gated, release 3.3: release 3.1's settings, outline, islands and revision cells on the
# gated netlist; read after flow/settings.tcl
source b12_spares/settings.tcl
set variant_build [expr {[info exists ::env(FLOW_VARIANT_BUILD)] ? $::env(FLOW_VARIANT_BUILD) : "build/b12_gated"}]
set results $variant_build/pnr
set netlist $variant_build/synth/choshi_grc.synth.v
set final $variant_build/final

# the clock trunk: the top two levels of the register tree keep the root buffer (release 3.1's tree took a
# BUFx8 there on shifted sinks, which cost the input ports about 5 ps)
set clock_trunk_levels 2

# The ECO rounds repair hold at FF to 4 ps rather than 2: on the first full pass the flow read +2.8 ps
# where sign-off read +1.3 ps, both on the line port's input paths into the intake.
set eco_hold_margin 4
