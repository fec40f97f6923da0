# a pin that the spare's cell lacks
# apply: spare_15_nand3 \(NAND3x1_ASAP7_75t_R\) has no pin D
s/^\(spare_15_nand3\t\)C\t/\1D\t/
