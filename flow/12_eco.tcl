source flow/open_corners.tcl
read_db $results/11_final.odb
source flow/design.tcl
source flow/timing.tcl
extract_parasitics -for_timing -ext_model_file $rcx_rules

# one round on the routed database where hold misses at the fast corner or setup at the slow one;
# the rows are refilled after the edits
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
if {$hold < 0 || $setup < $eco_setup_floor} {
    remove_fillers
    global_route -start_incremental
    if {$setup < $eco_setup_floor} {
        repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/12_eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "no round needed"
}

# port buffers and clock gates on late paths take the fastest threshold of their footprint, which moves
# no wire; the gates' enables come from ports and miss by a few picoseconds
extract_parasitics -for_timing -ext_model_file $rcx_rules
set swapped 0
foreach {cells pin} {port_buffer* Y *u_icg* ENA} {
    foreach cell [get_cells -quiet $cells] {
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} continue
        if {[get_property [get_pins [get_full_name $cell]/$pin] slack_max] > $eco_port_slack} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set touched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $faster]
        $inst setDoNotTouch $touched
        incr swapped
    }
}
puts "cells made faster: $swapped"

write_db $results/12_eco.odb
write_def $results/12_eco.def
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$design.spef
read_spef $final/$design.spef

source flow/report.tcl
