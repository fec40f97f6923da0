# the spare OR2 of island 9 replaced by island 15's, which an earlier row already uses
# apply: spare_15_or2/A is already used by an earlier row
s/^spare_09_or2\t/spare_15_or2\t/
