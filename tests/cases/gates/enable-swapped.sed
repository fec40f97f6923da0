# the read gate of staging entry 5 takes the entry's write enable, which the macro instance comes ahead of
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[5\]\.u_macro /,/^  );/ {
  /\.wen_in(/ {
    h
    s/.*\.wen_in(\([^)]*\)).*/\1/
    x
  }
}
/^  ICG[^ ]* \\u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg /,/^  );/ {
  /\.ENA(/ {
    G
    s/\.ENA([^)]*)\(.*\)\n\(.*\)/.ENA(\2)\1/
  }
}
