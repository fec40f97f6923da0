source flow/open.tcl
# a variant with spare cells places them after the scan swap, in a stage of its own
read_db $results/[expr {[info exists spare_rows] ? "4_spares" : "4_scan_swap"}].odb
source flow/design.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/5_gplace.odb
write_def $results/5_gplace.def
