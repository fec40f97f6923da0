# the write gate of staging entry 2 is forced open by test_mode rather than by scan_en
/^  ICG[^ ]* \\u_staging\.u_regfile\[2\]\.u_write_gate\.u_icg /,/^  );/ s/\.SE([^)]*)/.SE(test_mode)/
