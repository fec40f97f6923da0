# choshi_grc_b12, the 12-bank derivative: read after flow/settings.tcl, whose figures it keeps but for the
# folders, the netlist, the constraints, the outline, the staging row, the grid and the placement density
set variant_build [expr {[info exists ::env(FLOW_VARIANT_BUILD)] ? $::env(FLOW_VARIANT_BUILD) : "build/b12"}]
set results $variant_build/pnr
set netlist $variant_build/synth/choshi_grc.synth.v
set final $variant_build/final
set sdc_file b12/constraints/func.sdc

# the floorplan's formula on the 12-bank netlist (core 20,818.5 um2 at 46%), rounded up to 3,273 sites
# by 438 rows, taken as a fixed figure
set fixed_core {176.742 118.260}

# release 1.0's channel width. The 32 um that the six pairs leave is one strip of cells in the middle of
# the row, where the drain's read control reaches all 12 banks within half the row.
set staging_channel 7.391
set strip_after_pair 3

# Each rail gets two rows of bumps, 25 um apart from the other rail's (VDD at y = 24 and 74 um, VSS at 49
# and 99 um). The staging row is centred between 74 and 99 so that both rails have pads over it; the
# rails' far sides are the drain band for VDD and the south strip for VSS. The list macros stand 3.4 um
# higher than release 1.0's and M7 is denser, both for the VSS drop at the south edge.
set drain_band 17.1
set list_macro_lift 12.0
set m7_strap {0.544 2.16}

# the crossbar band is 21.9 um high here, against 39.2 um in release 1.0; at release 1.0's density the
# cells between the list macros and the staging row took 151 tracks over the router's capacity, at this
# density 45
set place_density 0.55
