source flow/open_corners.tcl
read_db $results/9_groute.odb
source flow/design.tcl
source flow/timing.tcl

detailed_route -output_drc $results/10_droute_drc.rpt -verbose 1

# fill every row; the taps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/10_droute.odb
write_def $results/10_droute.def
