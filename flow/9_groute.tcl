source flow/open_corners.tcl
read_db $results/8_cts.odb
source flow/design.tcl
source flow/timing.tcl

# layer adjustments: M2 holds the rails and most pin access, and the placement's congestion map shows
# its overflow as horizontal edges around the list store and the south pins; M4 is cut by the register
# files, whose pins sit on it; M6 and M7 lose their strap tracks as drawn obstructions already, so they
# need little more
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $results/9_groute_congestion.rpt -verbose

# the seven-layer technology carries no antenna rules, so this counts nothing unless they are added
check_antennas -report_file $results/9_groute_antenna.rpt

# the constraints again on the routed estimate, since their port budgets take a reference register from
# the clock arrivals when they are read
estimate_parasitics -global_routing
source flow/timing.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# timing repair on the global routes; the scan enable's tree is held to the slew limit as well
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_hold $early_hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
detailed_placement
global_route -end_incremental -congestion_report_file $results/9_groute_congestion.rpt
check_placement -verbose

write_db $results/9_groute.odb
write_def $results/9_groute.def

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
