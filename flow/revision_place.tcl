# The revision cells beside the register unit's read multiplexer: after global placement, at the median
# of the cells that read the revision nets, each bit's tie-high and tie-low side by side, bits 0 to 3 in
# one row and 4 to 7 in the next. FIRM, so that legalization places the logic around them.
set spots_fixed_only 1
source flow/free_spots.tcl

set pairs {}
set readers_x {}
set readers_y {}
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [$inst getName]]} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} { error "no bit index in revision cell [$inst getName]" }
    dict lappend pairs $bit $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach reader [$net getITerms] {
            if {[$reader getInst] eq $inst} continue
            lassign [[$reader getInst] getLocation] x y
            lappend readers_x [um $x]
            lappend readers_y [um $y]
        }
    }
}
if {[dict size $pairs] != 8 || [llength [concat {*}[dict values $pairs]]] != $revision_cells} {
    error "revision cells: [dict size $pairs] bits, [llength [concat {*}[dict values $pairs]]] cells"
}
if {![llength $readers_x]} { error "revision cells: no reader" }
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
set target_x [median $readers_x]
set target_y [median $readers_y]

set row_cells 8
set width 0
foreach bit {0 1 2 3} {
    foreach inst [dict get $pairs $bit] { incr width [[$inst getMaster] getWidth] }
}
set width [um $width]
set spot [nearest_spot $target_x $target_y 10.0 $width 2]
if {$spot eq ""} { error [format "revision cells: no spot within 10 um of (%.2f, %.2f)" $target_x $target_y] }
lassign $spot left edge
foreach bit [lsort -integer [dict keys $pairs]] {
    set y [expr {$edge + ($bit / 4) * $row_step}]
    if {$bit % 4 == 0} { set x [expr {round($left * $dbu)}] }
    set orient [lindex [lsort -unique [lmap segment [dict get $rows_at $y] { lindex $segment 2 }]] 0]
    foreach inst [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} \
                      [dict get $pairs $bit]] {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}
puts [format "revision cells at (%.2f, %.2f), readers' median (%.2f, %.2f) of %d pins" $left [um $edge] \
    $target_x $target_y [llength $readers_x]]
