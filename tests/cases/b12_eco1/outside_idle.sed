# the refusal taken in ERROR_SECOND too, while the refused write is still the registered phase
# expect: pipelined access at 00000004 answered HRESP 1
s/^          state <= IDLE;$/          state <= (phase_valid \&\& read_only_write) ? ERROR_FIRST : IDLE;/
