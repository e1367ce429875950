# sym_clk moved 6 um east along the south edge
/^  PIN sym_clk$/,/^  END sym_clk$/s/^\( *RECT \) *[0-9.]* 0 [0-9.]* 0\.72 ;$/\1 850.22 0 850.42 0.72 ;/
