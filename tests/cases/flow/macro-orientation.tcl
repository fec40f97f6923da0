set inst [[ord::get_db_block] findInst {u_staging.u_regfile\[5\].u_macro}]
$inst setPlacementStatus PLACED
$inst setOrient R180
