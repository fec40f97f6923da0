# staging entry 5 reads on the free-running clock
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[5\]\.u_macro /,/^  );/ s/\.rclk([^)]*)/.rclk(clk)/
