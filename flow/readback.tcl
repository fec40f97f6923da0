source flow/settings.tcl

set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# the views alone, with the kit's cells and the macro
read_lef $::env(VIEW_TECH_LEF)
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_lef $views/$design.lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_liberty $views/${design}_$corner.lib
read_verilog $views/$design.v
link_design $design

# the written constraints hold reference pins and loads, so the parasitics go before and after them
set spef $views/${design}_$corner.spef
read_spef $spef
read_sdc $views/$design.$mode.sdc
read_spef $spef

# abstract and timing model against the netlist's ports
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "the abstract has no macro $design" }
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[$master findMTerm $name] eq "NULL"} { lappend missing "abstract:$name" }
    if {[get_lib_pins -quiet ${design}_$corner/$design/$name] eq ""} { lappend missing "model:$name" }
}
if {[llength $missing]} { error "ports missing from the views: [lrange $missing 0 9]" }

proc worst_slack {kind} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $kind path in mode $::mode at $::corner" }
    return $worst
}
puts [format "readback %s %s: setup %.1f ps, hold %.1f ps, %d ports" $mode $corner \
          [worst_slack max] [worst_slack min] [llength [get_ports *]]]
