# the write gate of staging entry 8 is clocked by the read gate of entry 7, which comes ahead of it
/^  ICG[^ ]* \\u_staging\.u_regfile\[7\]\.u_read_gate\.u_icg /,/^  );/ {
  /\.GCLK(/ {
    h
    s/.*\.GCLK(\([^)]*\)).*/\1/
    x
  }
}
/^  ICG[^ ]* \\u_staging\.u_regfile\[8\]\.u_write_gate\.u_icg /,/^  );/ {
  /\.CLK(/ {
    G
    s/\.CLK([^)]*)\(.*\)\n\(.*\)/.CLK(\2)\1/
  }
}
