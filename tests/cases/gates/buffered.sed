# buffers as the layout places them: two on the read clock of staging entry 5 and one on each
# branch of its read enable, one on the write clock of list store entry 2
/^  ICG[^ ]* \\u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg /{
  :gate
  N
  /\n  );$/!b gate
  s/\.GCLK(\([^)]*\))\(.*\)/.GCLK(\1_root)\2\n  BUFx4_ASAP7_75t_R clkbuf_rclk_root  (\n    .A(\1_root),\n    .Y(\1_mid)\n  );\n  BUFx8_ASAP7_75t_L clkbuf_rclk  (\n    .A(\1_mid),\n    .Y(\1)\n  );/
  s/\.ENA(\([^)]*\))\(.*\)/.ENA(\1_hold)\2\n  BUFx2_ASAP7_75t_R hold_ena  (\n    .A(\1),\n    .Y(\1_hold)\n  );/
}
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[5\]\.u_macro /{
  :macro
  N
  /\n  );$/!b macro
  s/\.ren_in(\([^)]*\))\(.*\)/.ren_in(\1_repair)\2\n  BUFx2_ASAP7_75t_L repair_ren  (\n    .A(\1),\n    .Y(\1_repair)\n  );/
}
/^  ICG[^ ]* \\u_list_store\.u_regfile\[2\]\.u_write_gate\.u_icg /{
  :list
  N
  /\n  );$/!b list
  s/\.GCLK(\([^)]*\))\(.*\)/.GCLK(\1_root)\2\n  BUFx4_ASAP7_75t_R clkbuf_wclk  (\n    .A(\1_root),\n    .Y(\1)\n  );/
}
