# one clock inverter ahead of the read gate of list store entry 3, after a tree buffer
/^  ICG[^ ]* \\u_list_store\.u_regfile\[3\]\.u_read_gate\.u_icg /,/^  );/ s/\.CLK(clk)/.CLK(clknet_inverted)/
/^endmodule/i\
  BUFx8_ASAP7_75t_R clkbuf_0_clk (.A(clk),\
    .Y(clknet_0_clk));\
  CKINVDCx8_ASAP7_75t_R clkinv_0 (.A(clknet_0_clk),\
    .Y(clknet_inverted));
