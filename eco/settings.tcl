# release 1.2, the 16-bank block with release 1.1's patch laid out anew: read after flow/settings.tcl, whose
# figures it keeps but for the folders and the netlist
set variant_build [expr {[info exists ::env(FLOW_VARIANT_BUILD)] ? $::env(FLOW_VARIANT_BUILD) : "build/eco1"}]
set results $variant_build/pnr
set netlist $variant_build/synth/choshi_grc.synth.v
set final $variant_build/final

