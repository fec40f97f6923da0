# trial of the derivative with the dr_data pins in lane order, built from the derivative's netlist in a
# folder of its own, to compare its global route with group order's
source b12/settings.tcl
set netlist build/b12/synth/choshi_grc.synth.v
set drain_pin_order lanes
