# scan chains follow the clock tree's leaves: a shift hop between flops on two leaves gets little common
# clock path and needs hold delay, so flops on one leaf net follow each other. Each chain keeps its flops,
# its first and its last; leaf groups go in the order of their mean place along the chain.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
        set next [chain_loads $net]
        if {![llength $next]} break
        if {[llength $next] > 1} { error "chain $index forks after [llength $order] flops" }
        set inst [lindex $next 0]
        if {$inst in $order} { error "chain $index loops at [$inst getName]" }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$index\]"]} { error "chain $index ends on [$inst getName], short of its scan output" }
    return $order
}

proc reaches_port {net name} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return 0
}

proc reorder_scan_chain {index} {
    set order [trace_scan_chain $index]
    set count [llength $order]
    if {$count < 4} { return 0 }
    set groups {}
    set position 0
    foreach inst [lrange $order 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [incr position] $inst]
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
    }
    set middle {}
    foreach group [lsort -real -index 0 $keyed] { lappend middle {*}[lindex $group 1] }
    set new_order [concat [list [lindex $order 0]] $middle [list [lindex $order end]]]

    set before [leaf_changes $order]
    for {set at 1} {$at < $count} {incr at} {
        set inst [lindex $new_order $at]
        set previous [[[lindex $new_order [expr {$at - 1}]] findITerm QN] getNet]
        set serial [$inst findITerm SI]
        if {[$serial getNet] eq $previous} continue
        $serial disconnect
        $serial connect $previous
    }
    set after [leaf_changes [trace_scan_chain $index]]
    puts "chain $index: $count flops, hops between leaves $before before, $after after"
    return [expr {$before - $after}]
}

proc leaf_changes {order} {
    set changes 0
    set last ""
    foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {$last ne "" && $leaf ne $last} { incr changes }
        set last $leaf
    }
    return $changes
}

# buffers that fed a serial input and now drive nothing
proc remove_dangling_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}
