source flow/open_corners.tcl
read_db $::env(CLASS_DB)
source flow/design.tcl

# before the tree the clocks stay ideal and the wires are estimated from the placement; after it the
# clocks propagate, and a routed layout is timed on its extraction
set stage $::env(CLASS_STAGE)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(CLASS_SPEF) }
    source flow/timing.tcl
    foreach corner $corners { read_spef -corner $corner $::env(CLASS_SPEF) }
} elseif {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)} {
    source flow/timing.tcl
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

proc port_group {name} {
    set name [regsub {\[.*} $name {}]
    if {[regexp {^(lr|el|dr|lf|vd|ahb|scan)_} $name -> group]} { return "${group}_*" }
    return $name
}

proc unit_of {name} {
    set first [lindex [split $name .] 0]
    if {$first eq $name} { return top }
    return [regsub {\[.*} $first {}]
}

# a path end: a port, a clock-gate enable (a register file's own gate apart), a register-file pin or a flip-flop
proc kind_of {object} {
    set name [get_full_name $object]
    if {[llength [get_ports -quiet $name]] && ![string match */* $name]} {
        return "port [port_group $name]"
    }
    set cell [get_cells -of_objects $object]
    set master [get_property $cell ref_name]
    set unit [unit_of [get_full_name $cell]]
    if {[string match ICG* $master]} {
        if {[regexp {u_regfile.*u_(read|write)_gate} [get_full_name $cell] -> port]} { return "macro gate $unit $port" }
        return "gate $unit"
    }
    if {[string match fakeregfile* $master]} { return "macro $unit" }
    return "flop $unit"
}

# planted case: one staging read gate enabled by its macro's ren_in, which dr_ready reaches, so that the
# class of ports into register-file gate enables must show it
if {[info exists ::env(CLASS_PLANT)] && $::env(CLASS_PLANT) eq "read_gate_on_ren"} {
    set block [ord::get_db_block]
    set gate [$block findInst {u_staging.u_regfile[0].u_read_gate.u_icg}]
    set macro [$block findInst {u_staging.u_regfile[0].u_macro}]
    set enable [$gate findITerm ENA]
    set ren [[$macro findITerm ren_in] getNet]
    $enable disconnect
    $enable connect $ren
    puts "planted: [$gate getName] ENA on [$ren getName]"
    estimate_parasitics -placement
}

set worst [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[kind_of $start] -> [kind_of $end]"
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack 0 0 "[get_full_name $start] -> [get_full_name $end]"]
    }
    lassign [dict get $worst $class] first count missed example
    incr count
    if {$slack < 0} { incr missed }
    dict set worst $class [list $first $count $missed $example]
}

set report [open $::env(CLASS_REPORT) w]
puts $report "setup at the slow corner, $stage: worst path of each endpoint, classed by its start and end"
puts $report [format "%-44s %9s %9s %7s  %s" class "worst ps" endpoints missed "worst path"]
set rows {}
dict for {class figures} $worst { lappend rows [list $class {*}$figures] }
foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack count missed example
    puts $report [format "%-44s %9.1f %9d %7d  %s" $class $slack $count $missed $example]
}
set from_ports 0
dict for {class figures} $worst {
    if {[string match "port * -> macro gate *" $class]} { incr from_ports [lindex $figures 1] }
}
puts $report "ports into register-file gate enables: $from_ports endpoints"
close $report
puts "path classes written to $::env(CLASS_REPORT)"
