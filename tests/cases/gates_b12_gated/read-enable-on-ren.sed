# the read gate of staging entry 5 opens on the entry's ren_in instead of the drain's read clock enable,
# as in the G3-1 failure; the macro instance comes ahead of the gate
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[5\]\.u_macro /,/^  );/ {
  /\.ren_in(/ {
    h
    s/.*\.ren_in(\([^)]*\)).*/\1/
    x
  }
}
/^  ICG[^ ]* \\u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg /,/^  );/ {
  /\.ENA(/ {
    G
    s/\.ENA([^)]*)\(.*\)\n\(.*\)/.ENA(\2)\1/
  }
}
