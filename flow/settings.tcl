set design choshi_grc
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/pnr

# technology and libraries
set tech_lef build/tech/asap7_tech_7layer.lef
set rc_file build/tech/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set tracks_file build/tech/make_tracks.tcl
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_master fakeregfile_128x64
set macro_lef $platform/lef/$macro_master.lef
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                   SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
    }
}
lappend slow_libs $platform/lib/NLDM/$macro_master.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# inputs and results
set netlist build/synth/choshi_grc.synth.v
set final build/final
set sdc_file constraints/func.sdc

# floorplan
set site asap7sc7p5t
set utilization 0.46
set aspect_ratio 1.5
# The outline was fixed at RTL freeze by 46% of that netlist: core 192.888 x 129.060 um, die 197.208 x 133.380 um.
# Later RTL keeps it, so rows, macro positions, bands and pins stay where they are.
set fixed_core {192.888 129.060}
set core_margin 2.16
set drain_band 14.04
set list_macro_lift 8.64
set min_channel 5.0
set macro_halo {1.08 1.08}
set short_row 14.0
set staging_pattern {*staging*}
set list_pattern {*list*}

# pins
set edge_layers {M5 M3}
set west_layer M4

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {0.12 5.4}
set m6_strap {0.288 10.8}
set m7_strap {0.544 2.7}
set list_m6_strap {0.288 2.16}
set staging_m6_strap {0.16 1.08}
set drain_m6_strap {0.544 2.16}
set macro_m5_strap {0.12 2.16}
set macro_m5_offsets {MY 0.5 R0 1.188}
set m6_m7_cut_pitch {0.34 0.08}
set macro_grid_halo 0.3

# scan
set scan_chains 16
set core_clock clk
set fabric_clock hclk
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_pattern {*sync*stage_first*}
set scan_band 5.4

# placement
set place_density 0.62
set max_fanout 24

# corners: the register file has a typical view only, used at both
set corners {slow fast}
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_rule_layers M4:M7
set max_skew 25
set gate_fanout 48
set macro_clock_lead 60
set macro_clock_buffer BUFx8_ASAP7_75t_L
set setup_margin 20

# before routing only hold misses beyond 10 ps are repaired, since many delay cells placed there on
# estimates were not needed once the layout was extracted; the ECO rounds repair the rest on sign-off's
# extraction, which the flow's timing follows within 0.3 ps, and the repair's estimate of its new wires
# within 1.5 ps
set early_hold_margin -10
set eco_setup_floor 0
set eco_hold_margin 2
set eco_port_slack 15
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set route_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.2 M6 0.1 M7 0.1}
set physical_cells {TAPCELL* FILLER* DECAP*}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# A variant of the block (a speed grade) names a settings file of its own, read last, that sets its folders,
# netlist, constraints and fixed outline; without one these are release 1.0's.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}
