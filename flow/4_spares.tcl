source flow/open.tcl
read_db $results/4_scan_swap.odb

set db [ord::get_db]
set spots_fixed_only 0
source flow/free_spots.tcl

# Spare-cell islands on the standard-cell area, made after the scan swap so that the swap leaves the spare
# flip-flop plain. Each island is two rows of cells, each row's inputs tied low through a tie cell of its
# own; outputs stay open. The logic gates and ties are dont_touch and every cell is FIRM (FIXED in the
# DEF), so that no placement, repair, tree or ECO step resizes, moves, removes or reconnects them. The
# flip-flop is not dont_touch, which would stop the tree builder; its clock pin is tied low, so it is no sink.

# the width of each island row, in sites
set row_sites {}
foreach cells $spare_rows {
    set sites 0
    foreach {label master} $cells {
        set found [$db findMaster $master]
        if {$found eq "NULL"} { error "spare cell $master is not in the libraries" }
        incr sites [expr {[$found getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
    }
    lappend row_sites $sites
}
set island_sites [tcl::mathfunc::max {*}$row_sites]
set island_width [expr {$island_sites * $site_width}]
set island_rows [llength $spare_rows]

# one island with its lower-left corner at x (um) on the row edge y (dbu)
set islands {}
proc make_island {x edge} {
    global block db spare_rows row_step islands island_width island_rows row_height
    set index [llength $islands]
    set prefix [format spare_%02d $index]
    set tie_names {a b c d}
    for {set row 0} {$row < [llength $spare_rows]} {incr row} {
        set y [expr {$edge + $row * $row_step}]
        set orient [lindex [lsort -unique [lmap segment [dict get $::rows_at $y] { lindex $segment 2 }]] 0]
        # a net of its own name: a net named as its tie cell would share that name in the parasitics
        set tie_net [odb::dbNet_create $block ${prefix}_tied_[lindex $tie_names $row]]
        set left [expr {round($x * $::dbu)}]
        foreach {label master} [lindex $spare_rows $row] {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$label]
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                } elseif {[$iterm isOutputSignal] && [string match TIE* $master]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match DFF* $master]} { $inst setDoNotTouch 1 }
            incr left [[$inst getMaster] getWidth]
        }
        set drivers [llength [lsearch -all [lmap iterm [$tie_net getITerms] { $iterm isOutputSignal }] 1]]
        if {$drivers != 1} { error "$prefix row $row: tie net has $drivers drivers" }
        $tie_net setDoNotTouch 1
    }
    for {set row 0} {$row < $island_rows} {incr row} {
        set y [expr {$edge + $row * $row_step}]
        dict set ::free_at $y [cut_intervals [free_intervals $y] $x [expr {$x + $island_width}]]
    }
    lappend islands [list $prefix [expr {$x + $island_width / 2}] [expr {[um $edge] + $island_rows * $row_height / 2}]]
}

# a sample of the row sites, every spare_sample um along each row, at the row's middle
set samples {}
foreach edge $row_edges {
    foreach piece [free_intervals $edge] {
        lassign $piece lo hi
        for {set sx [expr {$lo + $site_width / 2}]} {$sx < $hi} {set sx [expr {$sx + $spare_sample}]} {
            lappend samples [list $sx [expr {[um $edge] + $row_height / 2}]]
        }
        lappend samples [list [expr {$hi - $site_width / 2}] [expr {[um $edge] + $row_height / 2}]]
    }
}

# The grid: columns spread evenly across the core at about spare_pitch, and lines spread evenly over each
# band that the staging row leaves (ceil(height / pitch) lines), the staging row's own band
# taking one line at its middle, which falls in the row's strip of cells. A grid point that falls on free
# row sites gets an island at the nearest spot within half a pitch.
set staging_low inf
set staging_high -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master || ![string match $staging_pattern [$inst getName]]} continue
    set staging_low [expr {min($staging_low, [um [[$inst getBBox] yMin]] - [lindex $macro_halo 1])}]
    set staging_high [expr {max($staging_high, [um [[$inst getBBox] yMax]] + [lindex $macro_halo 1])}]
}
set grid_lines {}
foreach {low high} [list $core_ly $staging_low $staging_low $staging_high $staging_high $core_uy] {
    set count [expr {$low == $staging_low ? 1 : max(1, int(ceil(($high - $low) / $spare_pitch)))}]
    for {set line 0} {$line < $count} {incr line} {
        lappend grid_lines [expr {$low + ($line + 0.5) * ($high - $low) / $count}]
    }
}
set columns [expr {max(1, round(($core_ux - $core_lx) / $spare_pitch))}]
set grid_columns {}
for {set column 0} {$column < $columns} {incr column} {
    lappend grid_columns [expr {$core_lx + ($column + 0.5) * ($core_ux - $core_lx) / $columns}]
}
puts "spare grid: columns [lmap x $grid_columns { format %.1f $x }], lines [lmap y $grid_lines { format %.1f $y }]"
set on_grid 0
foreach gy $grid_lines {
    set edge [expr {round($core_ly * $::dbu + floor(($gy - $core_ly) / $row_height) * $row_step)}]
    set columns $grid_columns
    if {$gy > $staging_low && $gy < $staging_high} {
        # in the staging row's band, ceil(width / pitch) columns spread evenly over each row piece there (the strip)
        set columns {}
        foreach segment [dict get $rows_at $edge] {
            lassign $segment x0 x1
            set count [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
            for {set column 0} {$column < $count} {incr column} {
                lappend columns [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $count}]
            }
        }
    }
    foreach gx $columns {
        set on_free 0
        foreach piece [free_intervals $edge] {
            if {$gx >= [lindex $piece 0] && $gx <= [lindex $piece 1]} { set on_free 1 }
        }
        if {!$on_free} continue
        set spot [nearest_spot $gx $gy [expr {$spare_pitch / 2}] $island_width $island_rows]
        if {$spot eq ""} continue
        make_island {*}$spot
        incr on_grid
    }
}
puts "spare islands on the $spare_pitch um grid: $on_grid"

# then, while a sampled row site lies farther than spare_reach from every island, an island at the
# nearest spot to the farthest one
proc nearest_island {x y} {
    set best inf
    foreach island $::islands {
        set best [expr {min($best, hypot([lindex $island 1] - $x, [lindex $island 2] - $y))}]
    }
    return $best
}
set distances [lmap sample $samples { nearest_island {*}$sample }]
set added 0
while {1} {
    set far 0.0
    set far_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $far} { set far $distance; set far_index $index }
        incr index
    }
    if {$far <= $spare_reach} break
    if {$added >= 40} { error "spare islands: a row site still lies [format %.1f $far] um from an island after 40 added" }
    lassign [lindex $samples $far_index] fx fy
    set spot [nearest_spot $fx $fy $spare_reach $island_width $island_rows]
    if {$spot eq ""} { error [format "spare islands: no spot within %.1f um of the row site at (%.2f, %.2f)" $spare_reach $fx $fy] }
    make_island {*}$spot
    incr added
    lassign [lindex $islands end] name ix iy
    set distances [lmap sample $samples distance $distances {
        expr {min($distance, hypot($ix - [lindex $sample 0], $iy - [lindex $sample 1]))}
    }]
}
set far [tcl::mathfunc::max {*}$distances]
puts [format "spare islands: %d (%d on the grid, %d added for reach); farthest sampled row site %.2f um from an island centre" \
    [llength $islands] $on_grid $added $far]
foreach island $islands {
    puts [format "  %s at (%.2f, %.2f)" {*}$island]
}

# the revision cells from the RTL's wrapper stay as synthesis left them, with their nets
set revision 0
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision
}
if {$revision != $revision_cells} { error "revision cells: $revision match $revision_pattern, not $revision_cells" }
puts "revision cells: $revision"

global_connect
report_design_area
write_db $results/4_spares.odb
write_def $results/4_spares.def
