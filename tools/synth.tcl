lassign $argv build num_banks sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# slow corner libraries, RVT first; the macro comes last since the first library sets the units
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so every flip-flop is a DFFHQN that the flow can swap for SDFH.
# The clock gates that the RTL instantiates stay although ICG cells are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_port_buffer BUFx2_ASAP7_75t_R

# registers keep their names, values and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Built apart, the reset synchronizers keep their test bypass as a gate that test_mode closes, so the
# crossing check sees the raw reset stop at the first stage. Flattened, the bypass merges into a
# consensus cell that still reads the pin.
set_keep_hierarchy grc_reset_sync

read_rtl -top choshi_grc -parameter NUM_BANKS=$num_banks {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# aim at nine tenths of the period: placement, the clock tree and the derates cost more than the estimate sees
set_layout_estimate -figures {aim 0.9}
synthesize -stages $build/stages

report_results > $build/results.txt
report_cell_usage -flat > $build/cells.txt
report_estimate > $build/estimate.txt
report_checks -path_count 50 > $build/paths.txt
write_netlist -flat $build/choshi_grc.synth.v
