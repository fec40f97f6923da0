# lr_ready's flip-flop holds its value through the core reset
s/^\( *\)ready_q <= 1'b0;/\1ready_q <= ready_q;/
