source flow/open.tcl
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the netlist's area with the scan flops in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set scan_growth 0.0
foreach {plain scan} $scan_flop_map {
    foreach vt {R L SL} {
        set flops [get_cells -quiet -hierarchical -filter "ref_name == ${plain}_ASAP7_75t_$vt"]
        if {![llength $flops]} continue
        set plain_area [get_property [lindex [get_lib_cells */${plain}_ASAP7_75t_$vt] 0] area]
        set scan_area [get_property [lindex [get_lib_cells */${scan}_ASAP7_75t_$vt] 0] area]
        set scan_growth [expr {$scan_growth + [llength $flops] * ($scan_area - $plain_area)}]
    }
}
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
puts [format "area: cells %.1f, scan growth %.1f, macros %.1f, core %.1f um2" $cell_area $scan_growth $macro_area $core_area]

foreach lib [[ord::get_db] getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]
if {[info exists fixed_core]} {
    # a variant that drops into release 1.0's slot takes its core as a fixed figure, on whole sites and
    # an even number of rows
    lassign $fixed_core core_width core_height
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
        || abs($core_height / $row_height / 2 - round($core_height / $row_height / 2)) > 1e-6} {
        error "fixed core $fixed_core is not on whole sites and an even number of rows"
    }
    puts [format "core fixed at %.3f x %.3f um: utilization %.2f%% from this netlist" $core_width $core_height \
        [expr {100.0 * $utilization * $core_area / ($core_width * $core_height)}]]
} else {
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set row_width [expr {16 * $macro_width + 8 * $min_channel}]
    if {$core_width < $row_width} {
        puts "warning: core widened from [format %.1f $core_width] to [format %.1f $row_width] um for the staging row"
        set core_width $row_width
    }
    set core_height [expr {$core_area / $core_width}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {2 * ceil($core_height / $row_height / 2) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
source flow/design.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
puts [format "core: %.3f x %.3f um" $core_width [expr {$core_uy - $core_ly}]]

# macros by master and hierarchy, ordered by their first index
proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {![regexp {\[(\d+)\\?\]} $name -> index]} { error "no index in macro name $name" }
        lappend found [list $index $inst]
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set staging [macros_matching $staging_pattern]
set lists [macros_matching $list_pattern]
if {[llength $staging] != 16 || [llength $lists] != 4} {
    error "expected 16 staging and 4 list macros, found [llength $staging] and [llength $lists]"
}

# macro corners on the site grid across, and on the M4 track pitch up, so that the pins sit on tracks;
# a pair's back sides then stand apart by a site or so. The pin edge also needs a vertical M5
# track just outside it: where the nearest one lay 24 nm or more away, the router could not reach the pins.
set track_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
proc pin_edge_reaches_track {x orient} {
    global dbu macro_width m5_origin m5_step
    set edge [expr {round(($orient eq "MY" ? $x + $macro_width : $x) * $dbu)}]
    set gap [expr {($edge - $m5_origin) % $m5_step}]
    if {$orient eq "MY"} { set gap [expr {$m5_step - $gap}] }
    # under an M6 strap the west-facing pins need the outer track 16 nm or more away
    if {$orient eq "R0"} { return [expr {$gap >= 16 && $gap <= 18}] }
    expr {$gap >= 6 && $gap <= 18}
}
proc place_bank_macro {inst x y orient} {
    global site_width macro_width last_right core_ux
    set first [expr {max(round($x / $site_width), ceil($last_right / $site_width - 1e-6))}]
    set site ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set x [expr {($first + $shift) * $site_width}]
        if {$x < $last_right - 1e-6 || $x + $macro_width > $core_ux + 1e-6} continue
        # back to back, the obstructions abut or keep M1 to M3 spacing
        set gap [expr {$x - $last_right}]
        if {$gap > 1e-6 && $gap < 0.05} continue
        if {[pin_edge_reaches_track $x $orient]} {
            set site [expr {$first + $shift}]
            break
        }
    }
    if {$site eq ""} { error "no site near $x gives [$inst getName] an M5 track at its pins" }
    set x [expr {$site * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set last_right [expr {$x + $macro_width}]
}

# staging row: eight mirrored pairs flush with both core edges, pins facing each pair's channel
set channel [expr {($core_width - 16 * $macro_width) / 8}]
set staging_y [expr {floor(($core_uy - $drain_band - $macro_height) / $track_pitch) * $track_pitch}]
set bank_slots {}
set last_right $core_lx
foreach inst $staging {
    set bank [llength $bank_slots]
    set pair_x [expr {$core_lx + ($bank / 2) * (2 * $macro_width + $channel)}]
    if {$bank % 2 == 0} {
        place_bank_macro $inst $pair_x $staging_y MY
        lappend bank_slots [list $pair_x [expr {$pair_x + $macro_width + $channel / 2}]]
    } else {
        place_bank_macro $inst [expr {$pair_x + $macro_width + $channel}] $staging_y R0
        lappend bank_slots [list [expr {$pair_x + $macro_width + $channel / 2}] [expr {$pair_x + 2 * $macro_width + $channel}]]
    }
}
if {$last_right > $core_ux + 1e-6} { error "staging row overruns the core by [expr {$last_right - $core_ux}] um" }

# list store: two mirrored pairs in the middle of the intake band
set list_width [expr {4 * $macro_width + 2 * $channel}]
set list_x [expr {($core_lx + $core_ux - $list_width) / 2}]
set list_y [expr {ceil(($core_ly + $list_macro_lift) / $track_pitch) * $track_pitch}]
if {$list_y + $macro_height + 2 * [lindex $macro_halo 1] > $staging_y} { error "list store reaches the staging row" }
set last_right $core_lx
foreach inst $lists index {0 1 2 3} {
    set pair_x [expr {$list_x + ($index / 2) * (2 * $macro_width + $channel)}]
    if {$index % 2 == 0} {
        place_bank_macro $inst $pair_x $list_y MY
    } else {
        place_bank_macro $inst [expr {$pair_x + $macro_width + $channel}] $list_y R0
    }
}

# channels carry routing only
set pin_channels {}
foreach inst [concat $staging $lists] {
    $inst setPlacementStatus FIRM
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set next [expr {[$box xMax] + round($channel * $dbu)}]
    lappend pin_channels [list [$box xMax] [$box yMin] $next [$box yMax]]
}
foreach box $pin_channels {
    odb::dbBlockage_create $block {*}$box
}

# pins
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc spread {names layers x0 x1 y} {
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [expr {$x0 + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $::placed_ports} { lappend found $name }
    }
    set found [lsort -dictionary $found]
    lappend ::placed_ports {*}$found
    return $found
}
set placed_ports {}

# south: line words under their banks, the rest in the middle
for {set bank 0} {$bank < 16} {incr bank} {
    set bits {}
    for {set bit [expr {32 * $bank}]} {$bit < 32 * ($bank + 1)} {incr bit} { lappend bits "lr_data\[$bit\]" }
    lappend placed_ports {*}$bits
    spread $bits [lindex $edge_layers 0] {*}[lindex $bank_slots $bank] $die_ly
}
set middle [expr {0.2 * $core_width}]
set south [concat [ports_matching lr_*] [ports_matching el_*]]
spread $south [lindex $edge_layers 1] [expr {$core_lx + $middle}] [expr {$core_ux - $middle}] $die_ly

# north: drain lanes over their banks, control in the middle
for {set bank 0} {$bank < 16} {incr bank} {
    set bits {}
    for {set bit [expr {64 * $bank}]} {$bit < 64 * ($bank + 1)} {incr bit} { lappend bits "dr_data\[$bit\]" }
    lappend placed_ports {*}$bits "dr_elem_valid\[$bank\]"
    spread $bits [lindex $edge_layers 0] {*}[lindex $bank_slots $bank] $die_uy
    spread [list "dr_elem_valid\[$bank\]"] [lindex $edge_layers 1] {*}[lindex $bank_slots $bank] $die_uy
}
spread [ports_matching dr_*] [lindex $edge_layers 1] [expr {$core_lx + $middle}] [expr {$core_ux - $middle}] $die_uy

# west, below the staging row: registers, clocks and test, credits
set west {}
foreach pattern {ahb_* hclk hresetn scan_* test_mode clk rst_n lf_* vd_* *} {
    lappend west {*}[ports_matching $pattern]
}
set west_top [expr {$staging_y - [lindex $macro_halo 1]}]
set step [expr {($west_top - $core_ly) / [llength $west]}]
set index 0
foreach name $west {
    place_pin -pin_name $name -layer $west_layer -location [list $die_lx [expr {$core_ly + ($index + 0.5) * $step}]] -force_to_die_boundary
    incr index
}

# taps; row pieces under the short-row width beside macros are dropped
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $short_row

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
