source flow/open.tcl
read_db $results/5_gplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists revision_pattern]} { source flow/revision_place.tcl }

# scan flops by the clock port behind their clock pin, through gates and buffers
proc clock_port {net} {
    global clock_ports
    set start [$net getName]
    if {[dict exists $clock_ports $start]} { return [dict get $clock_ports $start] }
    set port ""
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        set inputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    dict set clock_ports $start $port
    return $port
}
set clock_ports {}

# chain 15 takes the fabric domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    # a spare flip-flop has its clock tied low and stays off the chains, so that a metal change can take it
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq $fabric_clock} {
        lappend fabric_flops $entry
    } elseif {$port eq $core_clock} {
        lappend core_flops $entry
    } else {
        error "[$inst getName] is clocked from '$port'"
    }
}
puts "scan flops: [llength $core_flops] core, [llength $fabric_flops] fabric"

# bands of the strip's height, walked west to east and back
proc serpentine {flops} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set band [expr {int($y / $::scan_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# chains 0 to 14: strips of equal count from west to east
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $fabric_flops]

# a chain never ends on a synchronizer stage, nor on a flop that drives a port through buffers
proc may_end {inst} {
    if {[string match $::synchronizer_pattern [$inst getName]]} { return 0 }
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return 1
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

set chain_index 0
foreach chain $chains {
    set order [lmap entry $chain { lindex $entry 0 }]
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0 && ![may_end [lindex $order $tail]]} {incr tail -1} {}
    if {$tail < 0} { error "chain $chain_index has no flop that may end it" }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [port_net "scan_in\[$chain_index\]"]
    foreach inst $order {
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # the scan output was tied low in the netlist
    set out [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
        if {[lsearch -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*] < 0} {
            foreach inst $ties { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $tied
        } elseif {[$tied getName] eq [$out getName]} {
            # a netlist written later would join a net of the port's name to the port
            $tied rename "scan_out_tie_$chain_index"
        }
    }
    $out connect $previous
    puts "chain $chain_index: [llength $order] flops, ends on [[lindex $order end] getName]"
    incr chain_index
}

set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} { error "serial inputs left tied: [expr {[llength [$tie_net getITerms]] - 1}]" }
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

write_db $results/6_scan_stitch.odb
write_def $results/6_scan_stitch.def
