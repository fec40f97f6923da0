source flow/settings.tcl

set final $::env(VIEW_FINAL)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# both corners, so that each port's reference register lies near the mean clock arrival at either
define_corners {*}$corners
read_lef $::env(VIEW_TECH_LEF)
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $final/$design.odb

# parasitics ahead of the constraints, which resolve the port budgets as they are read
foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -map_hpins $views/$design.$mode.sdc
