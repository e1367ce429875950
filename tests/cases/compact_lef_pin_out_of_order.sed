# sym_clk moved to the west end of the south edge, ahead of every other pin there
/^  PIN sym_clk$/,/^  END sym_clk$/s/^\( *RECT \) *[0-9.]* 0 [0-9.]* 0\.72 ;$/\1 2.02 0 2.22 0.72 ;/
