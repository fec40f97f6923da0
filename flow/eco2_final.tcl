source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO2_DONT_TOUCH)]
set flags 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "eco2: no $kind $name to mark dont_touch" }
    $object setDoNotTouch 1
    incr flags
}
close $handle
puts "eco2: dont_touch set on $flags cells and nets"

set final $::env(ECO2_FINAL)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v
