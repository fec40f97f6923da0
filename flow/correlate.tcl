source flow/open_corners.tcl
read_db $final/$design.odb
source flow/design.tcl

# the flow's order, parasitics around the constraints, or the order of the earlier ECO stage, which read
# the constraints first and picked the port budgets' reference register without wires
set spef [expr {[info exists ::env(CORRELATE_SPEF)] ? $::env(CORRELATE_SPEF) : "$final/$design.spef"}]
set constraints_first [expr {[info exists ::env(CORRELATE_CONSTRAINTS_FIRST)] && $::env(CORRELATE_CONSTRAINTS_FIRST)}]
if {!$constraints_first} {
    foreach corner $corners { read_spef -corner $corner $spef }
}
source flow/timing.tcl
foreach corner $corners { read_spef -corner $corner $spef }

# sign-off's hold slack at the fast corner, one line an endpoint, in ns
set ports {}
set internal {}
set facts [open $::env(SIGNOFF_FACTS)]
while {[gets $facts line] >= 0} {
    lassign [split $line \t] kind side check mode slack end start
    if {$kind ne "slack" || $side ne "min" || $check ne "hold"} continue
    set entry [list [expr {$slack * 1000.0}] $end $start]
    if {[string match lr_* $start] || [string match el_* $start]} { lappend ports $entry } elseif {[string match */* $start]} { lappend internal $entry }
}
close $facts
if {![llength $ports] || ![llength $internal]} { error "no hold paths in $::env(SIGNOFF_FACTS)" }

proc flow_slack {end start} {
    set from [expr {[string match */* $start] ? [get_pins $start] : [get_ports $start]}]
    set path [lindex [find_timing_paths -path_delay min -scenes fast -from $from -through [get_pins $end] -group_path_count 1] 0]
    if {$path eq ""} { error "no path from $start to $end" }
    get_property $path slack
}

puts [format "%-9s %-46s %-24s %9s %9s %7s" class endpoint startpoint sign-off flow diff]
foreach {class entries count} [list port $ports 42 internal $internal 20] {
    set worst_diff 0.0
    foreach entry [lrange [lsort -real -index 0 $entries] 0 [expr {$count - 1}]] {
        lassign $entry signoff end start
        set flow [flow_slack $end $start]
        set diff [expr {$flow - $signoff}]
        if {abs($diff) > abs($worst_diff)} { set worst_diff $diff }
        puts [format "%-9s %-46s %-24s %9.2f %9.2f %7.2f" $class $end $start $signoff $flow $diff]
    }
    puts [format "largest difference, %s paths: %.2f ps" $class $worst_diff]
}
