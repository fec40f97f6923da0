# A scratch session routes the changed nets alone. The router moves wires that it may touch, clock trunks
# too, and a fixed wire status does not stop it, so every other net's wiring is turned into special
# wiring of its own net, which the router treats as a fixed obstruction and never routes. The session starts
# from the patched DEF, and only the changed nets' wiring is taken from it.
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set out $::env(ECO2_OUT)

set changed [dict create]
set handle [open $::env(ECO2_NETS)]
foreach name [split [string trim [read $handle]] \n] { dict set changed $name 1 }
close $handle

# every other routed net held as special wiring
set held 0
set shapes_held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes_held
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wiring, $shapes_held shapes"

# the changed nets on M2 to M5 only, so that M6, V6 and M7 stay as they were
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -top_routing_layer M5 -output_drc $out/2_route_drc.rpt -verbose 1

write_def $out/2_route.def
