source flow/open_corners.tcl
read_db $::env(TREE_DB)
source flow/design.tcl
foreach corner $corners { read_spef -corner $corner $::env(TREE_SPEF) }
source flow/timing.tcl
foreach corner $corners { read_spef -corner $corner $::env(TREE_SPEF) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the late arrival is the slow corner's, the larger of the two
proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc stats {values} {
    format "%4d  min %6.1f  mean %6.1f  max %6.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

# walk the tree from the port
set queue [list [list [[$block findBTerm $core_clock] getNet] 0 ""]]
set cells {}
set outputs {}
set wires {}
set sinks {}
set gates {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level branch
    dict incr wires $level [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set output ""
        if {[regexp {^(BUF|INV|HB)} $master]} { set output [$inst findITerm Y] }
        if {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
            lappend gates [list [$inst getName] [expr {$level + 1}] [um $x] [um $y] [arrival $output]]
        }
        if {$output eq ""} {
            lappend sinks [list $level $branch [arrival $iterm] [um $x] [um $y]]
            continue
        }
        if {$level < 2} { puts "trunk stage [expr {$level + 1}]: [$inst getName] $master at [um $x] [um $y]" }
        dict incr cells $master
        dict lappend outputs [expr {$level + 1}] [arrival $output]
        set fork [expr {$branch eq "" && [llength $loads] > 1 ? [$inst getName] : $branch}]
        lappend queue [list [$output getNet] [expr {$level + 1}] $fork]
    }
}

puts "clock tree cells"
dict for {master count} $cells { puts [format "  %-24s %4d" $master $count] }
puts "clock wire: [um [tcl::mathop::+ {*}[dict values $wires]]] um, port net [um [dict get $wires 0]] um"
set xs [lmap sink $sinks { lindex $sink 3 }]
set ys [lmap sink $sinks { lindex $sink 4 }]
puts [format "sinks: %d, bounding box %.1f %.1f %.1f %.1f um" [llength $sinks] [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

puts "cells by stage: wire driven, arrival at the outputs"
foreach level [lsort -integer [dict keys $outputs]] {
    puts [format "  stage %d %8s um %s" $level [um [dict get $wires $level]] [stats [dict get $outputs $level]]]
}

foreach {index title} {0 "sinks by stages passed" 1 "sinks by branch below the first fork"} {
    puts $title
    foreach key [lsort -unique [lmap sink $sinks { lindex $sink $index }]] {
        puts [format "  %-28s %s" $key [stats [lmap sink $sinks { if {[lindex $sink $index] ne $key} continue; lindex $sink 2 }]]]
    }
}
puts "all sinks: [stats [lmap sink $sinks { lindex $sink 2 }]]"
puts "mean clk arrival, slow: [mean_clock_arrival $core_clock slow]"

puts "clock gates: [stats [lmap gate $gates { lindex $gate 4 }]]"
foreach gate [lsort -index 0 $gates] {
    puts [format "  %-44s stage %d  at %6s %6s um  output %6.1f ps" {*}$gate]
}
