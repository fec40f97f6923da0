# Free row sites of the standard-cell area, by query of the rows, the placed or fixed cells, the macros'
# halos and the placement blockages, for blocks of cells that a stage places itself. Set spots_fixed_only
# before sourcing to pass over cells that are merely placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc um {value} { expr {$value / double($::dbu)} }

# rows by their lower edge, each a list of {x_low x_high orient} in um
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}

# what a spot may not overlap: placed cells (taps, end caps; after global placement only fixed ones), the
# macros with their halos, and the placement blockages over the pin channels
set obstacles {}
foreach inst [$block getInsts] {
    if {$spots_fixed_only ? ![$inst isFixed] : ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [lindex $macro_halo 0] : 0.0}]
    lappend obstacles [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# free x intervals of each row edge (dbu), the obstacles that reach into it taken out
proc cut_intervals {pieces bx0 bx1} {
    set next {}
    foreach piece $pieces {
        lassign $piece p0 p1
        if {$bx1 <= $p0 || $bx0 >= $p1} { lappend next $piece; continue }
        if {$bx0 > $p0} { lappend next [list $p0 $bx0] }
        if {$bx1 < $p1} { lappend next [list $bx1 $p1] }
    }
    return $next
}
set free_at {}
dict for {edge segments} $rows_at {
    set low [um $edge]
    set high [expr {$low + $row_height}]
    set free {}
    foreach segment $segments {
        lassign $segment x0 x1
        set pieces [list [list $x0 $x1]]
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $low + 1e-6 || $by0 >= $high - 1e-6 || $bx1 <= $x0 || $bx0 >= $x1} continue
            set pieces [cut_intervals $pieces $bx0 $bx1]
        }
        lappend free {*}$pieces
    }
    dict set free_at $edge $free
}
proc free_intervals {edge} {
    if {![dict exists $::free_at $edge]} { return {} }
    dict get $::free_at $edge
}

# the nearest spot to (x, y) where a block of rows stacked from a row edge holds width um, on the site
# grid, by the distance of the block's centre; empty if none lies within reach
set row_step [expr {round($row_height * $dbu)}]
set row_edges [lsort -integer [dict keys $rows_at]]
proc nearest_spot {x y reach width rows} {
    global row_edges row_step site_width core_lx
    set best {}
    set best_distance inf
    foreach edge $row_edges {
        set low [um $edge]
        set centre_y [expr {$low + $rows * $::row_height / 2}]
        if {abs($centre_y - $y) > $reach} continue
        # intervals common to the stacked rows
        set common [free_intervals $edge]
        for {set row 1} {$row < $rows} {incr row} {
            set above [free_intervals [expr {$edge + $row * $row_step}]]
            set next {}
            foreach a $common {
                foreach b $above {
                    set lo [expr {max([lindex $a 0], [lindex $b 0])}]
                    set hi [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$hi > $lo} { lappend next [list $lo $hi] }
                }
            }
            set common $next
        }
        foreach piece $common {
            lassign $piece lo hi
            set first [expr {ceil(($lo - $core_lx) / $site_width - 1e-6)}]
            set last [expr {floor(($hi - $width - $core_lx) / $site_width + 1e-6)}]
            if {$last < $first} continue
            set want [expr {round(($x - $width / 2 - $core_lx) / $site_width)}]
            set site [expr {min(max($want, $first), $last)}]
            set left [expr {$core_lx + $site * $site_width}]
            set distance [expr {hypot($left + $width / 2 - $x, $centre_y - $y)}]
            if {$distance < $best_distance && $distance <= $reach} {
                set best_distance $distance
                set best [list $left $edge]
            }
        }
    }
    return $best
}

