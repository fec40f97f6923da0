set inst [[ord::get_db_block] findInst {u_staging.u_regfile\[15\].u_macro}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4320}] $y
