# the write gate of list store entry 2 ignores scan shift
/^  ICG[^ ]* \\u_list_store\.u_regfile\[2\]\.u_write_gate\.u_icg /,/^  );/ s/\.SE([^)]*)/.SE(1'b0)/
