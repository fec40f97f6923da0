source flow/open_corners.tcl
set final $::env(FLOW_FINAL)
read_db $final/$design.odb
source flow/design.tcl

# sign-off's order: parasitics, constraints, parasitics again
foreach corner $corners { read_spef -corner $corner $final/$design.spef }
source flow/timing.tcl
foreach corner $corners { read_spef -corner $corner $final/$design.spef }

source flow/report.tcl
