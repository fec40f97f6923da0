# one inverter between the read enable and the read gate of staging entry 5: the gate then opens in the
# cycles without a read
/^  ICG[^ ]* \\u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg /{
  :gate
  N
  /\n  );$/!b gate
  s/\.ENA(\([^)]*\))\(.*\)/.ENA(\1_inverted)\2\n  INVx2_ASAP7_75t_R repair_ena  (\n    .A(\1),\n    .Y(\1_inverted)\n  );/
}
