source flow/open_corners.tcl
source flow/eco1_place.tcl
read_db $::env(ECO_IN).odb
source flow/design.tcl

# sign-off's order: parasitics, constraints, parasitics again
foreach corner $corners { read_spef -corner $corner $::env(ECO_IN).spef }
source flow/timing.tcl
foreach corner $corners { read_spef -corner $corner $::env(ECO_IN).spef }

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

# ports whose net has another pin than one buffer or delay cell
set block [ord::get_db_block]
set unbuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [list $core_clock $fabric_clock]} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    puts "port [$bterm getName] has no buffer"
    incr unbuffered
}
puts "ports without a buffer: $unbuffered"

# The round repairs as release 1.0's rounds do, but moves no cell of the start database: new cells go
# into the fill by place_in_fill, and only the nets of new cells are routed again.
if {$unbuffered || $hold < $eco_hold_margin || $setup < $eco_setup_floor} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    if {$unbuffered} {
        source flow/port_buffers.tcl
        port_buffers [lindex $clock_buffers 0]
    }
    if {$setup < $eco_setup_floor} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_hold $eco_hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        place_in_fill $inst [centre [list $inst]]
        puts "cell added [$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
        }
    }
    filler_placement -prefix ECO1_FILL_ $fill_cells
    global_connect
    check_placement -verbose
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_OUT)_drc.rpt -verbose 1
} else {
    puts "no round needed"
}

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
file mkdir $::env(ECO_FINAL)
write_db $::env(ECO_FINAL)/$design.odb
write_def $::env(ECO_FINAL)/$design.def
write_verilog -remove_cells $physical_cells $::env(ECO_FINAL)/$design.v
