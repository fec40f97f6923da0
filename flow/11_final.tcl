source flow/open.tcl
read_db $results/10_droute.odb

# the database and DEF go out before any extraction, which drops the router's patches
write_db $results/11_final.odb
write_def $results/11_final.def
