[[ord::get_db_block] findInst {u_staging.u_regfile\[0\].u_macro}] setPlacementStatus UNPLACED
