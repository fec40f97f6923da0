set eco_in 12_eco
set eco_out 13_eco
source flow/eco_round.tcl

file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v
