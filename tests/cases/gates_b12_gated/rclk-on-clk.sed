# staging entry 7 reads on the free-running clock
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[7\]\.u_macro /,/^  );/ s/\.rclk([^)]*)/.rclk(clk)/
