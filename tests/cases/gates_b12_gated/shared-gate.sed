# staging entry 4 reads on entry 3's gated clock; every staging read gate takes the same clock enable,
# so only the rule of one macro pin per gate can catch it
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[3\]\.u_macro /,/^  );/ {
  /\.rclk(/ {
    h
    s/.*\.rclk(\([^)]*\)).*/\1/
    x
  }
}
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[4\]\.u_macro /,/^  );/ {
  /\.rclk(/ {
    G
    s/\.rclk([^)]*)\(.*\)\n\(.*\)/.rclk(\2)\1/
  }
}
