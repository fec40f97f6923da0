# the request register's data pin left on its old net instead of the spare OAI22's output
# floorplan: ^eco_table +FAIL .*request\$_SDFFE_PP0P_/D is on eco2_request_next, not _29875_
# apply: the new net eco2_request_next drives nothing
# equivalence: yes
s/^\(u_ahb_slave\.request\$_SDFFE_PP0P_\tD\t\)eco2_request_next\t/\1_29875_\t/
