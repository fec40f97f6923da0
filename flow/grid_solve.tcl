# static drop of each rail on a trial layout, fed at the bump pads. Powers come from a sign-off power
# report of another layout: an instance of the same name takes its power, any other the mean power of
# its cell there, and each macro the mean of the macros of its own pattern.
source flow/open.tcl
read_db $::env(GRID_DB)
source $rc_file

# a layout from global placement is legalized first, so that its cells sit on the rails
if {[info exists ::env(GRID_LEGALIZE)]} { detailed_placement }

set handle [open $::env(GRID_POWERS)]
gets $handle
set named {}
set sums {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set named $name $total
    set key $cell
    if {$cell eq $macro_master} { set key [expr {[string match $staging_pattern $name] ? "staging" : "list"}] }
    dict update sums $key entry { lassign [expr {[info exists entry] ? $entry : {0 0}}] sum count; set entry [list [expr {$sum + $total}] [incr count]] }
}
close $handle

set found 0
set estimated 0
set unknown 0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set key [$master getName]
    if {[$master isBlock]} { set key [expr {[string match $staging_pattern $name] ? "staging" : "list"}] }
    if {[dict exists $named $name] && ![$master isBlock]} {
        set power [dict get $named $name]
        incr found
    } elseif {[dict exists $sums $key]} {
        lassign [dict get $sums $key] sum count
        set power [expr {$sum / $count}]
        incr estimated
    } else {
        incr unknown
        continue
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
}
puts [format "powers: %d instances by name, %d by cell, %d without a cell in the report; %.1f mW" \
    $found $estimated $unknown [expr {$total * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(GRID_SOURCES)/$net.vsrc -voltage_file $::env(GRID_SOURCES)/$net.voltage.csv
}
