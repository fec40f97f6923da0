source flow/open.tcl
read_db $results/5_gplace.odb

# fault cases stand in for the constraints or edit the placed design
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
read_sdc $sdc_file
source $rc_file
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : $results}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {item message} {
    puts "check FAIL $item: $message"
    lappend ::failures $item
}

# unconstrained endpoints in the functional mode
set report $reports/5_check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
# Spare flip-flops have their clock pin tied low, by design: they may be the only unclocked registers,
# and only when the count in the warning is theirs alone.
set unclocked 0
set spare_clocks 0
set kept {}
foreach line [split $text \n] {
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked]} continue
    if {[regexp {^\s*spare_\d+_ff/CLK$} $line]} { incr spare_clocks; continue }
    lappend kept $line
}
if {$unclocked != $spare_clocks} {
    set kept [list "Warning: There are $unclocked unclocked register/latch pins, $spare_clocks of them spare flip-flops." {*}$kept]
}
set text [string trim [join $kept \n]]
if {$spare_clocks} { puts "spare flip-flops with their clock tied low, not counted as unclocked: $spare_clocks" }
if {$text ne ""} {
    fail constraints "check_setup reports gaps:\n$text"
}
check_setup -verbose -unconstrained_endpoints > $report
if {[file size $report] > 0} {
    fail constraints "unconstrained endpoints, listed in $report"
}

# macros: inside the core, on the site and track grid, apart, R0 or MY, FIRM or PLACED
set core [$block getCoreArea]
set site_grid [[[lindex [$block getRows] 0] getSite] getWidth]
set track_grid [[[[ord::get_db] getTech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $site_grid || $y % $track_grid} {
        fail macros "$name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the site and track grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail macros "$name stands in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM PLACED}} {
        fail macros "$name is [$inst getPlacementStatus]"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a a
        lassign $second name_b b
        if {$name_a >= $name_b} continue
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macros "$name_a overlaps $name_b"
        }
    }
}
# the design's banks, each one staging macro, and the four list macros
set expected [expr {$::env(CHECK_BANKS) + 4}]
if {[llength $macros] != $expected} {
    fail macros "found [llength $macros] macros, not $expected"
}

# every supply pin on its net, and each net's grid in one piece; cells are not legal yet, so the grid
# is checked as at the floorplan
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {$loose < 10} { fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
            incr loose
        }
    }
}
if {$loose} { puts "supply pins off their nets: $loose" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning -error_file $reports/5_check_$net.rpt } message]} {
        fail supply "check_power_grid on $net: $message"
    }
}

if {[llength $failures]} {
    error "flow checks failed: [lsort -unique $failures]"
}
puts "check PASS constraints, macros, supply"
