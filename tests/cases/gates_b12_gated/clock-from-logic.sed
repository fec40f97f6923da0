# the read gate of staging entry 9 takes its clock through an AND with test_mode
/^  ICG[^ ]* \\u_staging\.u_regfile\[9\]\.u_read_gate\.u_icg /,/^  );/ s/\.CLK([^)]*)/.CLK(clk_and_test)/
/^endmodule/i\
  AND2x2_ASAP7_75t_R clock_and (.A(clk),\
    .B(test_mode),\
    .Y(clk_and_test));
