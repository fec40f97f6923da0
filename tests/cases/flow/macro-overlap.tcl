set first [[ord::get_db_block] findInst {u_list_store.u_regfile\[0\].u_macro}]
set second [[ord::get_db_block] findInst {u_list_store.u_regfile\[1\].u_macro}]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
