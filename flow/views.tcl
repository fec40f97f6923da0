source flow/settings.tcl

# folders of the build that make runs, which need not be build/
set final $::env(VIEW_FINAL)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session: with both loaded, the fast view would take the slow clock-to-output
read_lef $::env(VIEW_TECH_LEF)
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $final/$design.odb

# parasitics before the constraints, whose port budgets follow the clock arrival as they are read, and
# again after them for the loads that they set
set spef $views/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# physical views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $physical_cells $views/$design.v
}
