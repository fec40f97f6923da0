source flow/open_corners.tcl
read_db $results/$eco_in.odb
source flow/design.tcl

# parasitics extracted as sign-off extracts them, for both corners; the constraints go in between,
# because the port budgets take their reference pin from the clock arrivals at the time they are read
proc read_extraction {spef} {
    foreach corner $::corners { read_spef -corner $corner $spef }
}
read_extraction $results/$eco_in.spef
source flow/timing.tcl
read_extraction $results/$eco_in.spef

proc worst_slack {kind corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts [format "before the round: setup %.1f ps at slow, hold %.1f ps at fast" $setup $hold]

# a port that lost its buffer gets one again
source flow/port_buffers.tcl
set added_buffers [port_buffers [lindex $clock_buffers 0]]

# port buffers and clock gates on late paths take the fastest threshold of their footprint, which moves
# no wire; this goes ahead of hold repair, which then sees the faster cells
set block [ord::get_db_block]
set late_cells {}
set swapped 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend late_cells [list $inst Y]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend late_cells [list $inst ENA] }
}
foreach entry $late_cells {
    lassign $entry inst pin
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} continue
    if {[get_property [get_pins [$inst getName]/$pin] slack_max] > $eco_port_slack} continue
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    $inst setDoNotTouch $touched
    incr swapped
}
puts "cells made faster: $swapped"

# one round where hold misses its margin at the fast corner or setup its floor at the slow one; the rows
# are refilled after the edits
if {$added_buffers || $hold < $eco_hold_margin || $setup < $eco_setup_floor} {
    remove_fillers
    global_route -start_incremental
    if {$setup < $eco_setup_floor} {
        repair_timing -setup -setup_margin $eco_setup_floor -skip_pin_swap
    }
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_hold $eco_hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/${eco_out}_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "no round needed"
}

write_db $results/$eco_out.odb
write_def $results/$eco_out.def
