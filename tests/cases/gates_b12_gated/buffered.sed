# what the layout adds, named as the router names it: a clock tree from clk to every register-file gate,
# buffers below two gates, an input buffer and an inverter pair on scan_en, repair buffers on the read
# clock enable and its OR, split write enable branches of list store entry 1, and well taps
/^  ICG[^ ]* \\u_staging\.u_regfile\[[0-9]*\]\.u_\(read\|write\)_gate\.u_icg /,/^  );/ {
  s/\.CLK(clk)/.CLK(clknet_1_0_0_clk)/
  s/\.SE(scan_en)/.SE(net3)/
}
/^  ICG[^ ]* \\u_list_store\.u_regfile\[[0-9]*\]\.u_\(read\|write\)_gate\.u_icg /,/^  );/ {
  s/\.CLK(clk)/.CLK(clknet_1_1_0_clk)/
  s/\.SE(scan_en)/.SE(net3)/
}
/^  ICG[^ ]* \\u_list_store\.u_regfile\[3\]\.u_read_gate\.u_icg /,/^  );/ s/\.SE(net3)/.SE(net208)/
/^  ICG[^ ]* \\u_staging\.u_regfile\[[6-9]\]\.u_\(read\|write\)_gate\.u_icg /,/^  );/ s/\.SE(net3)/.SE(net210)/
/^  ICG[^ ]* \\u_staging\.u_regfile\[5\]\.u_\(read\|write\)_gate\.u_icg /,/^  );/ s/\.CLK([^)]*)/.CLK(u_staging_u_regfile_5__u_macro_clock_gates_net7639)/
/^  ICG[^ ]* \\u_staging\.u_regfile\[3\]\.u_read_gate\.u_icg /,/^  );/ s/\.ENA(read_clock_enable)/.ENA(net201)/
/^  ICG[^ ]* \\u_list_store\.u_regfile\[1\]\.u_write_gate\.u_icg /{
  :write_gate
  N
  /\n  );$/!b write_gate
  s/\.CLK(clk)/.CLK(clknet_1_1_0_clk)/
  s/\.SE(scan_en)/.SE(net3)/
  s/\.ENA(\([^)]*\))\(.*\)/.ENA(net206)\2\n  BUFx2_ASAP7_75t_R split206 (.A(\1),\n    .Y(net206));/
}

# clock tree below the gates
/^  fakeregfile_128x64 \\u_staging\.u_regfile\[5\]\.u_macro /{
  :staging
  N
  /\n  );$/!b staging
  s/\.rclk(\([^)]*\))\(.*\)/.rclk(clknet_1_0_\1)\2\n  BUFx4_ASAP7_75t_R clkbuf_0_\1 (.A(\1),\n    .Y(clknet_0_\1));\n  BUFx4_ASAP7_75t_R clkbuf_1_0__f_\1 (.A(clknet_0_\1),\n    .Y(clknet_1_0_\1));/
}
/^  fakeregfile_128x64 \\u_list_store\.u_regfile\[1\]\.u_macro /{
  :list_one
  N
  /\n  );$/!b list_one
  s/\.wen_in(\([^)]*\))\(.*\)/.wen_in(net207)\2\n  BUFx3_ASAP7_75t_R wire207 (.A(\1),\n    .Y(net207));/
}
/^  fakeregfile_128x64 \\u_list_store\.u_regfile\[2\]\.u_macro /{
  :list_two
  N
  /\n  );$/!b list_two
  s/\.wclk(\([^)]*\))\(.*\)/.wclk(u_list_store_u_regfile_2__u_macro_clock_net7610)\2\n  BUFx8_ASAP7_75t_L u_list_store_u_regfile_2__u_macro_clock_wclk7627 (.A(\1),\n    .Y(u_list_store_u_regfile_2__u_macro_clock_net7610));/
}

# the read clock enable leaves its OR through a buffer, and each issue reaches the OR through another
/^  OR2x[^ ]* [^ ]* (/{
  :or
  N
  /\n  );$/!b or
  /\.Y(read_clock_enable)/{
    s/\.Y(read_clock_enable)/.Y(net205)/
    s/\.A(\([^)]*\))/.A(net202)/
    s/\.B(\([^)]*\))/.B(net203)/
  }
}

/^endmodule/i\
  BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),\
    .Y(clknet_0_clk));\
  BUFx16f_ASAP7_75t_L clkbuf_1_0_0_clk (.A(clknet_0_clk),\
    .Y(clknet_1_0_0_clk));\
  BUFx16f_ASAP7_75t_L clkbuf_1_1_0_clk (.A(clknet_0_clk),\
    .Y(clknet_1_1_0_clk));\
  BUFx8_ASAP7_75t_L u_staging_u_regfile_5__u_macro_clock_gates7655 (.A(clknet_1_0_0_clk),\
    .Y(u_staging_u_regfile_5__u_macro_clock_gates_net7639));\
  BUFx4_ASAP7_75t_L port_buffer3 (.A(scan_en),\
    .Y(net3));\
  INVx4_ASAP7_75t_R rebuffer209 (.A(net3),\
    .Y(net209));\
  INVx2_ASAP7_75t_R rebuffer210 (.A(net209),\
    .Y(net210));\
  BUFx4_ASAP7_75t_R max_cap208 (.A(net3),\
    .Y(net208));\
  BUFx4_ASAP7_75t_R max_cap201 (.A(read_clock_enable),\
    .Y(net201));\
  BUFx6f_ASAP7_75t_R rebuffer205 (.A(net205),\
    .Y(read_clock_enable));\
  BUFx2_ASAP7_75t_R rebuffer202 (.A(\\u_drain.g_ready[0].read_issue ),\
    .Y(net202));\
  BUFx2_ASAP7_75t_R rebuffer203 (.A(\\u_drain.g_ready[1].read_issue ),\
    .Y(net203));\
  TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_0 ();\
  TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_1_1 ();
