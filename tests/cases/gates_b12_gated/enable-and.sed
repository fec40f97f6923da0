# the read clock enable becomes the AND of the two read issues, so a lone issue leaves the reads ungated
/^  OR2x[^ ]* [^ ]* (/{
  :or
  N
  /\n  );$/!b or
  /\.Y(read_clock_enable)/ s/^  OR2x/  AND2x/
}
