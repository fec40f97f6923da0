# a register data pin that is not on the net that the table names
# apply: u_ahb_slave\.state\[1\]\$_SDFFE_PP0P_/D is on '_23664_', not on _23661_ as the table says
s/register data, from _23664_/register data, from _23661_/
