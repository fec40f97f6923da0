# an existing net that the database lacks, in place of the fabric reset
# apply: the database has no net _99999_
s/\t_11872_\t/\t_99999_\t/
