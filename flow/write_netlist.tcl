source flow/open.tcl
read_db $results/5_gplace.odb

# netlist of the placed design for the equivalence check, without taps and fill
write_verilog -remove_cells $physical_cells $results/5_gplace.v
