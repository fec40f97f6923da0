source flow/settings.tcl

# one corner a session: with both loaded, the fast view would take the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $final/$design.odb
read_spef $final/$design.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -map_hpins $::env(VIEW_SDC_OUT)
}
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
