source flow/open_corners.tcl
read_db $results/10_droute.odb
source flow/design.tcl
source flow/timing.tcl

# the database and DEF go out before extraction, which drops the router's patches
file mkdir $final
write_db $results/11_final.odb
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v

# one set of extraction rules serves both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$design.spef
read_spef $final/$design.spef

source flow/report.tcl
