source flow/open.tcl
read_db $results/6_scan_stitch.odb
source flow/design.tcl

global_placement -timing_driven -incremental -density $place_density

# one tie cell for each load
foreach {kind port} {TIEHI H TIELO L} {
    foreach tie [get_lib_cells -quiet */${kind}*] {
        if {![llength [get_cells -quiet -hierarchical -filter "ref_name == [get_name $tie]"]]} continue
        repair_tie_fanout [lindex [get_lib_pins */[get_name $tie]/$port] 0]
    }
}

# the scan enable is held by case analysis in this mode, yet needs its buffer tree
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# port buffers, kept from the repairs that would take them out again on late port paths
source flow/port_buffers.tcl
port_buffers [lindex $clock_buffers 0]

detailed_placement
improve_placement
check_placement -verbose
write_db $results/7_place.odb
write_def $results/7_place.def

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances [llength [$block getInsts]]
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "instances: %d, SLVT %.1f%%" $instances [expr {100.0 * $slvt / $instances}]]
puts [format "utilization: %.1f%% of %.0f um2 (cells, taps and macros over the core)" [expr {100 * $used / $core_area}] $core_area]
report_design_area
report_worst_slack -max
report_tns
foreach {launch capture} [list $core_clock $core_clock $fabric_clock $fabric_clock $core_clock $fabric_clock $fabric_clock $core_clock] {
    puts "worst paths from $launch to $capture"
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $results/7_place_congestion.rpt
