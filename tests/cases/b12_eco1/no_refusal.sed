# the revision change alone: writes to ID, OCCUPANCY and CONFIG are taken as before
# expect: read_only refused write
s/ || read_only_write)) begin/)) begin/
