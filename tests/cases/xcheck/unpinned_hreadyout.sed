# ahb_hreadyout without the reset pin's term, and an address phase held while HREADY is low
s/^\( *assign ahb_hreadyout *= *\)~reset_n | /\1/
/^ *end else if (reset && !phase_fresh) begin$/,/^ *end$/{
  /else if/!d
  s/ else if .*$//
}
