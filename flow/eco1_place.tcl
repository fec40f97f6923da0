# placement of ECO cells into the fill of a routed layout: no other cell moves

proc is_fill {inst} {
    return [is_fill_master [[$inst getMaster] getName]]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# fill cells that a gap of this width takes, widest first
proc fill_count {width} {
    global fill_widths
    if {![info exists fill_widths]} {
        set fill_widths {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[is_fill_master [$master getName]]} { lappend fill_widths [$master getWidth] }
            }
        }
        set fill_widths [lsort -integer -decreasing -unique $fill_widths]
    }
    set count 0
    foreach fill_width $fill_widths {
        incr count [expr {$width / $fill_width}]
        set width [expr {$width % $fill_width}]
    }
    return $count
}

proc is_fill_master {name} {
    global fill_cells
    foreach pattern $fill_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The cell takes the run of abutting fill cells in one row, starting at a fill cell's left edge, whose
# middle is nearest to the point and which is at least as wide as the cell. Each fill cell that the rest
# of the run will take counts as 2 um more distance, so that few fill cells are added. The fill under the
# cell is removed and the rest of the run is filled again later. Returns the names of the removed cells.
proc place_in_fill {inst point {window_um 8}} {
    set block [ord::get_db_block]
    set window [expr {$window_um * [$block getDbUnitsPerMicron]}]
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set fills_by_row [dict create]
    foreach candidate [$block getInsts] {
        if {![is_fill $candidate]} continue
        set box [$candidate getBBox]
        if {abs([$box xMin] - $x) > $window || abs([$box yMin] - $y) > $window} continue
        dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $candidate]
    }
    set rows {}
    foreach row [$block getRows] {
        if {[dict exists $fills_by_row [[$row getBBox] yMin]]} { lappend rows $row }
    }
    set best ""
    set best_cost ""
    foreach row $rows {
        set row_box [$row getBBox]
        set fills [lsort -integer -index 0 [dict get $fills_by_row [$row_box yMin]]]
        for {set first 0} {$first < [llength $fills]} {incr first} {
            set start [lindex $fills $first 0]
            set end $start
            set taken {}
            for {set next $first} {$next < [llength $fills] && $end - $start < $width} {incr next} {
                lassign [lindex $fills $next] left right fill
                if {$left != $end} break
                set end $right
                lappend taken $fill
            }
            if {$end - $start < $width} continue
            set cost [expr {hypot($start + $width / 2.0 - $x, ([$row_box yMin] + [$row_box yMax]) / 2.0 - $y)
                            + 2 * [$block getDbUnitsPerMicron] * [fill_count [expr {$end - $start - $width}]]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $row $start $taken]
            }
        }
    }
    if {$best eq ""} { error "eco1: no fill run for [$inst getName] within $window_um um" }
    lassign $best row start taken
    set names {}
    foreach fill $taken {
        lappend names [$fill getName]
        odb::dbInst_destroy $fill
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $start [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $names
}
