# both inputs of the read clock enable's OR take the read issue of ready slot 0
/^  OR2x[^ ]* [^ ]* (/{
  :or
  N
  /\n  );$/!b or
  /\.Y(read_clock_enable)/ s/\.B([^)]*)/.B(\\u_drain.g_ready[0].read_issue )/
}
