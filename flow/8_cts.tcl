source flow/open_corners.tcl
read_db $results/7_place.odb
source flow/design.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates with a wide fan-out are split by location, so that each copy sits by its registers low in
# the tree: a gate over a whole band otherwise takes the clock some 150 ps early, and its enable, often
# straight from a port, loses that much
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
    }
    set count [llength $sinks]
    if {$count <= $gate_fanout} continue
    set parts [expr {int(ceil($count / double($gate_fanout)))}]
    set sinks [lsort -integer -index 1 $sinks]
    for {set part 0} {$part < $parts} {incr part} {
        set chunk [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set gate $inst
        set net $gated
        if {$part > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part"]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gated getName]_copy$part"]
            [$gate findITerm GCLK] connect $net
        }
        set sum_x 0
        set sum_y 0
        foreach entry $chunk {
            lassign $entry iterm x y
            if {$part > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $gate setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $gate setPlacementStatus PLACED
    }
    puts "clock gate [$inst getName]: $count registers in $parts parts"
}
global_connect
detailed_placement

# the clock gate that drives a register-file pin alone, if any
proc pin_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
    }
    return ""
}

# register files leave the tree while it is built. A pin behind a clock gate of its own keeps the gate,
# which leaves the tree in its place, so that the tap rule below applies to the gate's clock input.
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin {rclk wclk} {
        set gate [pin_gate [$inst findITerm $pin]]
        if {$gate ne ""} {
            dict set macro_gates [$inst getName] $pin $gate
            [$gate findITerm CLK] disconnect
            continue
        }
        [$inst findITerm $pin] disconnect
    }
}

# register tree
create_ndr -name clock_double -width [list $clock_rule_layers *2] -spacing [list $clock_rule_layers *2]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $max_skew

# The tree builder sizes each trunk buffer by the sinks it sees, and on shifted sinks it can put a small one
# at the top, which delays every register and eats the port budgets. Where the settings name trunk levels,
# each buffer within them takes the root buffer.
if {[info exists clock_trunk_levels] && $clock_trunk_levels > 0} {
    set root_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
    set level_nets [list [[[ord::get_db_block] findBTerm $core_clock] getNet]]
    for {set level 1} {$level <= $clock_trunk_levels} {incr level} {
        set next {}
        foreach net $level_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                if {[$inst getMaster] ne $root_master} {
                    puts "clock trunk level $level: [$inst getName] [[$inst getMaster] getName] -> [$root_master getName]"
                    $inst swapMaster $root_master
                }
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set level_nets $next
    }
}
estimate_parasitics -placement

# mean late clock arrival at the registers that launch into a register file, and the nearest of them
proc launch_registers {inst} {
    set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name !~ *clk"]
    lassign [[$inst findITerm rclk] getAvgXY] ok pin_x pin_y
    set sum 0.0
    set count 0
    set nearest ""
    foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        set sum [expr {$sum + [get_property $start arrival_max_rise]}]
        incr count
        set iterm [[ord::get_db_block] findITerm [get_full_name $start]]
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
    }
    if {!$count} { error "no register launches into [$inst getName]" }
    list [expr {$sum / $count}] [lindex $nearest 0]
}

# one level up the tree: the net into the buffer or clock gate that drives this one
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} { return [[$driver findITerm A] getNet] }
        if {[string match ICG* $master]} { return [[$driver findITerm CLK] getNet] }
    }
    return ""
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    return 0.0
}

proc gated {net} {
    for {} {$net ne ""} {set net [tree_parent $net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

# register files hang on the register tree ahead of their launching flops: each gets a buffer beside its
# clock pins, fed from the ungated net above its nearest launching flop that comes early enough; a
# register file whose measured lead falls short moves one level further up, unless that overshoots,
# since dr_ready reaches the read enables unregistered and loses what the lead takes
set_propagated_clock [all_clocks]
set macro_taps {}
foreach inst $macros {
    set name [$inst getName]
    lassign [launch_registers $inst] launch flop_pin
    set aim [expr {$launch - $macro_clock_lead - 30.0}]
    set tap [$flop_pin getNet]
    while {[tree_parent $tap] ne "" && ([gated $tap] || [net_arrival $tap] > $aim)} {
        set tap [tree_parent $tap]
    }
    set buffer_name "[string map {\\ {} [ _ ] _ . _} $name]_clock"

    # a gated pin is a net of its own: its gate sits beside the pin, and a buffer beside the gate drives the
    # pin, since the gate's smallest size cannot drive the pin's load within the slew limit. One buffer by
    # the tap's driver feeds both gates, so that the tree's net, balanced without them, carries one short
    # stub for the register file instead of a wire to each gate.
    if {[dict exists $macro_gates $name]} {
        set bbox [$inst getBBox]
        set gate_clocks {}
        foreach pin {rclk wclk} {
            set gate [dict get $macro_gates $name $pin]
            [$gate findITerm CLK] connect $tap
            lappend gate_clocks "[$gate getName]/CLK"
            lassign [[$inst findITerm $pin] getAvgXY] ok pin_x pin_y
            set side [expr {$pin_x - [$bbox xMin] < [$bbox xMax] - $pin_x ? -1 : 1}]
            set x [expr {$pin_x / double($dbu) + $side * 2.0}]
            set y [expr {$pin_y / double($dbu)}]
            $gate setLocation [expr {round(($x + $side * 1.0) * $dbu)}] [expr {round($y * $dbu)}]
            $gate setPlacementStatus PLACED
            insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list "$name/$pin"] -location [list $x $y] \
                -buffer_name ${buffer_name}_$pin -net_name ${buffer_name}_${pin}_net
        }
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] ok tap_x tap_y }
        }
        set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $gate_clocks \
            -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
            -buffer_name ${buffer_name}_gates -net_name ${buffer_name}_gates_net]
        lappend macro_taps [list $inst rclk [[$block findInst [get_name $buffer]] findITerm A]]
        continue
    }

    foreach pin {rclk wclk} { [$inst findITerm $pin] connect $tap }
    lassign [[$inst findITerm rclk] getAvgXY] ok pin_x pin_y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list "$name/rclk" "$name/wclk"] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu) - 1.0}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend macro_taps [list $inst rclk [[$block findInst [get_name $buffer]] findITerm A]]
}

# each tap moves up one level where a pin's lead falls short, unless that overshoots
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $macro_taps {
        lassign $entry inst pin input
        set lead [expr {[lindex [launch_registers $inst] 0] - [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
        set parent [tree_parent [$input getNet]]
        if {$lead >= $macro_clock_lead - 10.0 || $parent eq ""} continue
        set step [expr {[net_arrival [$input getNet]] - [net_arrival $parent]}]
        if {$lead + $step > $macro_clock_lead + 40.0} continue
        $input disconnect
        $input connect $parent
        incr moved
    }
    puts "register file taps, round $round: $moved moved up"
    if {!$moved} break
}

# register files' lead over their launching flops
proc report_macro_clocks {} {
    foreach entry $::macro_taps {
        lassign $entry inst pin
        set launch [lindex [launch_registers $inst] 0]
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        set label [expr {$pin eq "rclk" && ![dict exists $::macro_gates [$inst getName]] ? [$inst getName] : "[$inst getName]/$pin"}]
        puts [format "macro clock %-36s launch %6.1f  macro %6.1f  lead %5.1f ps" $label $launch $arrival [expr {$launch - $arrival}]]
    }
}
report_macro_clocks

assign_ndr -ndr clock_double -all_clocks
report_cts

# scan chains in the order of the tree's leaves
source flow/scan_reorder.tcl
set leaf_hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} { incr leaf_hops [reorder_scan_chain $chain] }
puts "hops between leaves removed: $leaf_hops, buffers left without load removed: [remove_dangling_buffers]"

# timing with the built tree: port budgets move to the mean arrival, whose reference register is picked
# from the arrivals when the constraints are read, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin

# port inputs count from the mean arrival, so every register behind an input pin needs hold delay;
# the delay cells that the platform bars serve it with fewer cells. Shift paths need hold repair too,
# so the scan enable is left free for it.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_hold $early_hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_macro_clocks

write_db $results/8_cts.odb
write_def $results/8_cts.def

# reports
foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
foreach corner $corners { puts "mean clk arrival, $corner: [mean_clock_arrival clk $corner]" }
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
