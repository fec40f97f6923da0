set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr instances
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "instances: %d (fill left out)" $instances]
puts [format "utilization: %.1f%% (cells, taps and macros over the core)" [expr {100 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
    puts "mean clk arrival, $corner: [mean_clock_arrival clk $corner]"
}
proc worst_slack {kind corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
foreach {corner kind} {slow max fast min fast max slow min} {
    puts [format "worst %s slack at %s: %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner [worst_slack $kind $corner]]
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
