# the refusal reaches the state but not the request, which a refused write then raises
# expect: held HREADYOUT low
/LAST_REGISTER || read_only_write)) begin$/{n;s/state <= ERROR_FIRST;/state <= ERROR_FIRST;\n            if (read_only_write \&\& start) request <= 1'b1;/}
