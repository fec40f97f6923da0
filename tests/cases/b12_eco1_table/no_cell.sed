# a spare cell that the database lacks
# apply: the database has no cell spare_15_nand4
s/^spare_15_nand3\t/spare_15_nand4\t/
