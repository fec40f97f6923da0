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
