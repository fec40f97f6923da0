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
    set banks [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro_master && full_name =~ $staging_pattern"]]
    set row_width [expr {$banks * $macro_width + $banks / 2 * $min_channel}]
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
set banks [llength $staging]
if {$banks < 2 || $banks % 2 || [llength $lists] < 2 || [llength $lists] % 2} {
    error "staging and list macros must come in pairs, found [llength $staging] and [llength $lists]"
}

# lane groups: element 16g + l of a vector sits in bank (16g + l) mod banks, so lane l reads the banks of
# that set; lanes that read the same banks form a group, and a group's banks stand side by side
proc bus_width {name} {
    llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] "$name\\\[*"]
}
set lanes [expr {[bus_width dr_data] / 64}]
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set readers {}
    for {set element $lane} {$element < 256} {incr element $lanes} {
        lappend readers [expr {$element % $banks}]
    }
    dict lappend groups [lsort -integer -unique $readers] $lane
}
set bank_order {}
foreach readers [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $groups]] {
    foreach bank $readers {
        if {$bank in $bank_order} { error "lane groups share bank $bank" }
        lappend bank_order $bank
    }
}
if {[llength $bank_order] != $banks} { error "lane groups cover [llength $bank_order] of $banks banks" }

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

# staging row: mirrored pairs in group order, pins facing each pair's channel. Without a channel width in
# the settings the pairs fill the core's width; with one, the width left over is a strip of cells after
# the pair that the settings name, and each slot beside it takes half of it.
set pairs [expr {$banks / 2}]
if {[info exists staging_channel]} {
    set channel $staging_channel
    set strip [expr {$core_width - $banks * $macro_width - $pairs * $channel}]
    if {$strip < $short_row} { error "the staging row leaves a strip of $strip um, under $short_row um" }
} else {
    set channel [expr {($core_width - $banks * $macro_width) / $pairs}]
    set strip 0.0
}
set staging_y [expr {floor(($core_uy - $drain_band - $macro_height) / $track_pitch) * $track_pitch}]
set bank_slots [lrepeat $banks {}]
set last_right $core_lx
for {set slot 0} {$slot < $banks} {incr slot} {
    set bank [lindex $bank_order $slot]
    set inst [lindex $staging $bank]
    set pair [expr {$slot / 2}]
    set pair_x [expr {$core_lx + $pair * (2 * $macro_width + $channel)}]
    set low_edge $pair_x
    set high_edge [expr {$pair_x + 2 * $macro_width + $channel}]
    if {$strip > 0} {
        if {$pair >= $strip_after_pair} { set pair_x [expr {$pair_x + $strip}] }
        set low_edge [expr {$pair == $strip_after_pair ? $pair_x - $strip / 2 : $pair_x}]
        set high_edge [expr {$pair_x + 2 * $macro_width + $channel + ($pair == $strip_after_pair - 1 ? $strip / 2 : 0)}]
    }
    if {$slot % 2 == 0} {
        place_bank_macro $inst $pair_x $staging_y MY
        lset bank_slots $bank [list $low_edge [expr {$pair_x + $macro_width + $channel / 2}]]
    } else {
        place_bank_macro $inst [expr {$pair_x + $macro_width + $channel}] $staging_y R0
        lset bank_slots $bank [list [expr {$pair_x + $macro_width + $channel / 2}] $high_edge]
    }
}
if {$last_right > $core_ux + 1e-6} { error "staging row overruns the core by [expr {$last_right - $core_ux}] um" }

# list store: two mirrored pairs in the middle of the intake band
set list_width [expr {[llength $lists] * $macro_width + [llength $lists] / 2 * $channel}]
set list_x [expr {($core_lx + $core_ux - $list_width) / 2}]
set list_y [expr {ceil(($core_ly + $list_macro_lift) / $track_pitch) * $track_pitch}]
if {$list_y + $macro_height + 2 * [lindex $macro_halo 1] > $staging_y} { error "list store reaches the staging row" }
set last_right $core_lx
for {set index 0} {$index < [llength $lists]} {incr index} {
    set inst [lindex $lists $index]
    set pair_x [expr {$list_x + ($index / 2) * (2 * $macro_width + $channel)}]
    if {$index % 2 == 0} {
        place_bank_macro $inst $pair_x $list_y MY
    } else {
        place_bank_macro $inst [expr {$pair_x + $macro_width + $channel}] $list_y R0
    }
}

# channels carry routing only, up to the partner where it stands further off than the channel width
set pin_channels {}
foreach inst [concat $staging $lists] {
    $inst setPlacementStatus FIRM
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set next [expr {[$box xMax] + round($channel * $dbu)}]
    foreach other [concat $staging $lists] {
        set partner [$other getBBox]
        if {[$other getOrient] eq "R0" && [$partner yMin] == [$box yMin] && [$partner xMin] >= [$box xMax]
            && [$partner xMin] < [$box xMax] + round(2 * $channel * $dbu)} {
            set next [expr {max($next, [$partner xMin])}]
        }
    }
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

# south: line words under their banks, or evenly along the edge when the banks are fewer than the words
set words [expr {[bus_width lr_data] / 32}]
for {set word 0} {$word < $words} {incr word} {
    set bits {}
    for {set bit [expr {32 * $word}]} {$bit < 32 * ($word + 1)} {incr bit} { lappend bits "lr_data\[$bit\]" }
    lappend placed_ports {*}$bits
    if {$words == $banks} {
        set span [lindex $bank_slots $word]
    } else {
        set span [list [expr {$core_lx + $word * $core_width / $words}] [expr {$core_lx + ($word + 1) * $core_width / $words}]]
    }
    spread $bits [lindex $edge_layers 0] {*}$span $die_ly
}
set middle [expr {0.2 * $core_width}]
set south [concat [ports_matching lr_*] [ports_matching el_*]]
spread $south [lindex $edge_layers 1] [expr {$core_lx + $middle}] [expr {$core_ux - $middle}] $die_ly

# north: each lane group over its banks, control in the middle. A trial may ask for lane order instead,
# lane l at l / lanes of the edge whatever its banks.
set lane_spans {}
if {[info exists drain_pin_order] && $drain_pin_order eq "lanes"} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend lane_spans [list $lane [expr {$core_lx + $lane * $core_width / $lanes}] \
            [expr {$core_lx + ($lane + 1) * $core_width / $lanes}]]
    }
} else {
    foreach readers [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $groups]] {
        set low [lindex $bank_slots [lindex $readers 0] 0]
        set high [lindex $bank_slots [lindex $readers end] 1]
        foreach bank $readers {
            set low [expr {min($low, [lindex $bank_slots $bank 0])}]
            set high [expr {max($high, [lindex $bank_slots $bank 1])}]
        }
        lappend lane_spans [list [dict get $groups $readers] $low $high]
    }
}
foreach span $lane_spans {
    lassign $span group low high
    set bits {}
    set valids {}
    foreach lane $group {
        for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} { lappend bits "dr_data\[$bit\]" }
        lappend valids "dr_elem_valid\[$lane\]"
    }
    lappend placed_ports {*}$bits {*}$valids
    spread $bits [lindex $edge_layers 0] $low $high $die_uy
    spread $valids [lindex $edge_layers 1] $low $high $die_uy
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
