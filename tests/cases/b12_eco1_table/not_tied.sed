# a register taken for a spare input, so that the row's pin is not on an island's tie net
# apply: u_ahb_slave\.state\[2\]\$_SDFFE_PP0P_/D is on '[^']*', not on its island's tie net
s/^spare_09_inv_x1\tA\t/u_ahb_slave.state[2]$_SDFFE_PP0P_\tD\t/
