set eco_in 11_final
set eco_out 12_eco
source flow/eco_round.tcl
