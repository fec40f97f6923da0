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

# every port meets a buffer, never logic; repairs would take them out again on late port paths, so
# they are kept
set clock_ports [list $core_clock $fabric_clock]
set port_buffers {}
set port_buffer [lindex $clock_buffers 0]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} { set logic 1 }
    if {!$logic} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name port_buffer -net_name port_net]
    } else {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
            -buffer_name port_buffer -net_name port_net]
    }
}
set_dont_touch $port_buffers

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
