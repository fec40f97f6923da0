# a lone repair inverter on the test enable of the read gate of staging entry 6
/^  ICG[^ ]* \\u_staging\.u_regfile\[6\]\.u_read_gate\.u_icg /,/^  );/ s/\.SE(scan_en)/.SE(net211)/
/^endmodule/i\
  INVx2_ASAP7_75t_R rebuffer211 (.A(scan_en),\
    .Y(net211));
