# one mode at one corner a session, as sign-off times them
source flow/settings.tcl
source flow/steps.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set final $::env(ECO2_FINAL)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
set flavor [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $slow_libs { read_liberty [string map [list _SS_ $flavor] $lib] }
read_db $final/$design.odb
read_spef $final/$design.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_file] $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return [format "%.1f" $slack]
}

# the change table's cells and the register pins that it rewires
set table_cells {}
set register_pins {}
set handle [open $::env(ECO2_TABLE)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name pin net note
    if {[string match spare_* $name] && $name ni $table_cells} { lappend table_cells $name }
    if {[string match "register data*" $note]} { lappend register_pins $name/$pin }
}
close $handle

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %-8s %-6s %-40s %10s" mode corner check what "slack ps"]
foreach {check kind} {setup max hold min} {
    puts $report [format "%-6s %-8s %-6s %-40s %10s" $mode $corner $check "design" [worst $kind]]
    puts $report [format "%-6s %-8s %-6s %-40s %10s" $mode $corner $check "through the table's cells" \
        [worst $kind -through [get_pins -of_objects [get_cells $table_cells] -filter "direction == output"]]]
    foreach pin $register_pins {
        puts $report [format "%-6s %-8s %-6s %-40s %10s" $mode $corner $check "into [regsub {\$.*} $pin {}]/D" \
            [worst $kind -to [get_pins $pin]]]
    }
}
close $report

report_checks -path_delay max -through [get_pins -of_objects [get_cells $table_cells] -filter "direction == output"] \
    -fields {cap slew} -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $table_cells] -filter "direction == output"] \
    -fields {cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
