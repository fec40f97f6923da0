# list store entry 1 reads on entry 0's gated clock; both entries share one read enable,
# so only the rule of one macro pin per gate can catch it
/^  fakeregfile_128x64 \\u_list_store\.u_regfile\[0\]\.u_macro /,/^  );/ {
  /\.rclk(/ {
    h
    s/.*\.rclk(\([^)]*\)).*/\1/
    x
  }
}
/^  fakeregfile_128x64 \\u_list_store\.u_regfile\[1\]\.u_macro /,/^  );/ {
  /\.rclk(/ {
    G
    s/\.rclk([^)]*)\(.*\)\n\(.*\)/.rclk(\2)\1/
  }
}
