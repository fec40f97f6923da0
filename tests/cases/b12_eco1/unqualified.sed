# the refusal of a write to ID, OCCUPANCY or CONFIG taken without an access
# expect: AHB ERROR at 00000000
s/if (phase_valid && (core_in_reset || phase_address > LAST_REGISTER || read_only_write)) begin/if ((phase_valid \&\& (core_in_reset || phase_address > LAST_REGISTER)) || read_only_write) begin/
