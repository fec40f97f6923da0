# choshi_grc_b12_spares, release 3.1: the derivative's settings, outline, staging row and grid, with spare-cell
# islands and revision cells; read after flow/settings.tcl
source b12/settings.tcl
set variant_build [expr {[info exists ::env(FLOW_VARIANT_BUILD)] ? $::env(FLOW_VARIANT_BUILD) : "build/b12_spares"}]
set results $variant_build/pnr
set netlist $variant_build/synth/choshi_grc.synth.v
set final $variant_build/final

# Islands on a 20 um grid over the rows, each two rows of regular-threshold cells that the dont-use list
# allows, every input of a row tied low by that row's tie cell: the flip-flop, NAND3, NOR3, AOI22 and
# OAI22 in one, two each of NAND2 and NOR2, AND2, OR2 and an inverter and a buffer of two strengths in the
# other. Where a row site lies farther than spare_reach from every island centre, an island is added at the
# nearest spot; the reach is judged on sites every spare_sample um along each row.
set spare_pitch 20.0
set spare_reach 15.0
set spare_sample 0.54
set spare_rows {
    {ff DFFHQNx1_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
     oai22 OAI22x1_ASAP7_75t_R tie_a TIELOx1_ASAP7_75t_R}
    {nand2_a NAND2x1_ASAP7_75t_R nand2_b NAND2x1_ASAP7_75t_R nor2_a NOR2x1_ASAP7_75t_R nor2_b NOR2x1_ASAP7_75t_R
     and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R inv_x1 INVx1_ASAP7_75t_R inv_x4 INVx4_ASAP7_75t_R
     buf_x2 BUFx2_ASAP7_75t_R buf_x4 BUFx4_ASAP7_75t_R tie_b TIELOx1_ASAP7_75t_R}
}

# ID[7:0]: a tie-high and a tie-low cell for each bit, from the register unit's wrapper
set revision_pattern {u_csr.u_revision.*}
set revision_cells 16
