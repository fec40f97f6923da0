set inst [[ord::get_db_block] findInst {u_list_store.u_regfile\[2\].u_macro}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1}] $y
