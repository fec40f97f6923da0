source flow/open_corners.tcl

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$results/12_eco.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$final/$design.spef"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$results/hold_buffers.rpt"}]
foreach file [list $database $spef] {
    if {![file exists $file]} { error "$file is missing" }
}
read_db $database

# at_mean_arrival picks each port's reference register by the clock arrival when the constraints are
# read, so the parasitics come first; they are read again for the loads that the constraints set
read_spef $spef
source flow/timing.tcl
read_spef $spef

# the repair ran with the scan enable free, so its shift paths are timed as it saw them
unset_case_analysis [get_ports scan_en]

# hold buffers: the repair names its cells hold<n>, and a later sizing may have made one a plain
# buffer; a delay cell under another name is taken too but counted apart
set buffers {}
set named 0
set resized 0
set unnamed {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set delay_cell [string match {HB[1-4]xp67_*} $master]
    if {[regexp {^hold[0-9]+$} $name]} {
        if {![regexp {^(HB|BUF)} $master]} { error "$name is a $master, not a buffer" }
        incr named
        if {!$delay_cell} { incr resized }
    } elseif {$delay_cell} {
        lappend unnamed "$name $master"
    } else {
        continue
    }
    lappend buffers $cell
}
if {![llength $buffers]} { error "no hold buffers in $database" }

# the parasitics must cover them
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach cell $buffers {
    if {[string first " [get_full_name $cell]/" $text] >= 0} { error "$spef leaves [get_full_name $cell] unannotated" }
}

# instances without fill, taps and decaps
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $physical_cells { if {[string match $pattern $master]} { set physical 1 } }
    if {!$physical} { incr instances }
}

# clock branch of a clock pin: the nearest clock gate above it and the cell that drives it
proc clock_branch {pin} {
    global branches
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $branches $key]} { return [dict get $branches $key] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set leaf [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : $key}]
    set gate ""
    while {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gate [get_full_name $cell]
            break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} break
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    dict set branches $key [list $gate $leaf]
    return [list $gate $leaf]
}
set branches {}

proc launch_clock {start} {
    foreach pin [get_fanin -to $start -pin_levels 1] {
        if {$pin ne $start && [get_property $pin is_register_clock]} { return $pin }
    }
    error "no clock pin launches [get_full_name $start]"
}

# early and late arrival of the rising clock at a pin, fast corner
proc clock_arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
        with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at $name"
        }
        dict set arrivals $name [list $early $late]
    }
    dict get $arrivals $name
}
set arrivals {}

proc is_macro {pin} {
    expr {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master}
}

# where launch and capture part in the clock tree
proc relation {launch capture} {
    lassign [clock_branch $launch] launch_gate launch_leaf
    lassign [clock_branch $capture] capture_gate capture_leaf
    if {$launch_gate ne "" && $capture_gate ne "" && $launch_gate ne $capture_gate
        && [regsub {_copy[0-9]+$} $launch_gate {}] eq [regsub {_copy[0-9]+$} $capture_gate {}]} {
        return "copies of one gate"
    }
    if {$launch_gate ne $capture_gate} { return "different gates" }
    if {$launch_leaf eq $capture_leaf} { return "same leaf" }
    return "one gate, different leaves"
}

# one class for a hold path, first match wins
proc classify {start end relation} {
    set start_name [get_full_name $start]
    if {[get_property $start is_port]} {
        if {[string match lr_* $start_name]} { return "1 line port" }
        if {[string match el_* $start_name]} { return "2 list port" }
        set group [expr {[string match ahb_* $start_name] ? "ahb_*" : [regsub {\[.*$} $start_name {}]}]
        return "3 other input port: $group"
    }
    set end_name [get_full_name $end]
    if {![get_property $end is_port] && [regexp {/(SI|SE)$} $end_name]
        && [string match SDF* [get_property [get_cells -of_objects $end] ref_name]]
        && ![is_macro $start] && [regexp {/QN?$} $start_name]} {
        return "4 scan shift hop"
    }
    if {[is_macro $start]} { return "5 out of a register file" }
    if {[is_macro $end]} { return "6 into a register file" }
    if {[get_property $end is_port]} { return "10 other: output port" }
    switch $relation {
        "copies of one gate" { return "7 copies of one clock gate" }
        "different gates" { return "8 different clock-gate branches" }
        "same leaf" { return "9 same clock branch" }
    }
    return "10 other: $relation"
}

set hold_pins {}
foreach cell $buffers {
    dict set hold_pins [get_full_name [get_pins -of_objects $cell -filter "direction == output"]] \
        [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
}

# hold buffers on a path, and the delay they add
proc hold_delay {path} {
    set times {}
    foreach point [get_property $path points] { lappend times [get_full_name [get_property $point pin]] [get_property $point arrival] }
    set count 0
    set added 0.0
    foreach {pin time} $times {
        if {[dict exists $::hold_pins $pin]} {
            incr count
            set added [expr {$added + $time - [dict get $times [dict get $::hold_pins $pin]]}]
        }
    }
    list $count $added [lindex $times 1]
}

# each buffer takes the class of its worst hold path, through any chain of buffers or logic behind it
set rows {}
set mixed 0
foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst {}
    set seen {}
    foreach end [get_fanout -from $output -endpoints_only] {
        set path [find_timing_paths -path_delay min -scenes fast -through $output -to $end]
        if {![llength $path]} continue
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set capture [get_property $path endpoint_clock_pin]
        set relation ""
        if {![get_property $start is_port]} { set relation [relation [launch_clock $start] $capture] }
        set class [classify $start $end $relation]
        dict set seen $class 1
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        lassign [hold_delay $path] chain added arrival
        set launch [expr {[get_property $start is_port] ? $arrival : [lindex [clock_arrival [launch_clock $start]] 0]}]
        set worst [list $slack $class [get_full_name $start] [get_full_name $end] $launch {*}[clock_arrival $capture] \
            $relation $chain $added]
    }
    if {![llength $worst]} { error "[get_full_name $cell] delays no timed hold path, so it has no class" }
    if {[dict size $seen] > 1} { incr mixed }

    # spare: the worst paths at both corners would still meet hold without their hold buffers
    set spare [expr {[lindex $worst 0] > [lindex $worst end]}]
    set path [find_timing_paths -path_delay min -scenes slow -through $output]
    if {[llength $path] && [get_property $path slack] <= [lindex [hold_delay $path] 1]} { set spare 0 }
    lappend rows [list $cell {*}$worst $spare]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc pattern {name} { regsub -all {\[[0-9]+\]} $name {[*]} }

# table by class
set classes {}
foreach row $rows {
    lassign $row cell slack class start end launch early late relation chain added spare
    set area [get_property [get_lib_cells -of_objects $cell] area]
    dict update classes $class entry {
        dict incr entry count
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
        if {$relation ne ""} {
            dict set entry relations $relation [expr {[dict exists $entry relations $relation] ? [dict get $entry relations $relation] + 1 : 1}]
        }
        dict incr entry spare $spare
        dict lappend entry slacks $slack
        dict lappend entry chains $chain
        dict lappend entry added $added
        dict lappend entry pairs [list [pattern $end] [pattern $start] $slack $launch $early $late]
    }
}
set total [llength $rows]
set lines {}
lappend lines [format "hold buffers: %d of %d instances (%.2f %%), fill, taps and decaps left out" \
    $total $instances [expr {100.0 * $total / $instances}]]
lappend lines "named hold<n> by the repair: $named ($resized of them since sized to plain buffers)"
lappend lines "delay cells under other names: [llength $unnamed][expr {[llength $unnamed] ? " ([join $unnamed {, }])" : ""}]"
lappend lines "a buffer takes the class of its worst hold path at the fast corner; $mixed buffers reach endpoints of several classes"
lappend lines "on that path, median over the class: hold buffers in series, the delay they add and the hold slack left, in ps;"
lappend lines "spare: buffers whose worst paths at both corners would still meet hold with all their hold buffers taken out"
lappend lines ""
lappend lines [format "%-42s %7s %9s %7s %7s %7s %7s" class buffers "area um2" series added slack spare]
set area_total 0.0
set spare_total 0
foreach class [lsort -dictionary [dict keys $classes]] {
    set entry [dict get $classes $class]
    lappend lines [format "%-42s %7d %9.2f %7.0f %7.1f %7.1f %7d" $class [dict get $entry count] [dict get $entry area] \
        [median [dict get $entry chains]] [median [dict get $entry added]] [median [dict get $entry slacks]] [dict get $entry spare]]
    set area_total [expr {$area_total + [dict get $entry area]}]
    incr spare_total [dict get $entry spare]
}
lappend lines [format "%-42s %7d %9.2f %31d" total $total $area_total $spare_total]

# typical pairs: the commonest endpoint and startpoint names with bit indices taken out
lappend lines ""
lappend lines "typical paths by name without bit indices: buffers, hold slack (worst, median), and median clock arrivals at"
lappend lines "the fast corner in ps: launch and capture early, their skew, and how much later the capture is taken late."
lappend lines "A port launches at its own arrival. Register launches are split by where launch and capture part in the tree."
foreach class [lsort -dictionary [dict keys $classes]] {
    set entry [dict get $classes $class]
    lappend lines ""
    lappend lines $class
    if {[dict exists $entry relations]} {
        lappend lines "  clock: [join [lmap {relation count} [dict get $entry relations] { string cat "$relation $count" }] {, }]"
    }
    set groups {}
    foreach pair [dict get $entry pairs] {
        lassign $pair end start slack launch early late
        dict lappend groups [list $end $start] [list $slack $launch $early [expr {$late - $early}]]
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {key values} $groups { list $key [llength $values] $values }]]
    foreach group [lrange $ranked 0 2] {
        lassign $group key count values
        lassign $key end start
        set slacks [lmap value $values { lindex $value 0 }]
        set launch [median [lmap value $values { lindex $value 1 }]]
        set capture [median [lmap value $values { lindex $value 2 }]]
        lappend lines [format "  %5d  %6.1f %6.1f  %6.1f %6.1f %6.1f %5.1f  %s <- %s" $count [tcl::mathfunc::min {*}$slacks] \
            [median $slacks] $launch $capture [expr {$capture - $launch}] [median [lmap value $values { lindex $value 3 }]] \
            $end $start]
    }
}

set text [join $lines \n]
puts $text
set handle [open $report w]
puts $handle $text
close $handle
