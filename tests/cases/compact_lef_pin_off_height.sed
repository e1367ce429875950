# rx_sym_i[0] moved 0.84 um up the east edge, still between its neighbours
/^  PIN rx_sym_i\[0\]$/,/^  END rx_sym_i\[0\]$/s/^\( *RECT *[0-9.]* \)98\.6 \([0-9.]* \)98\.8 ;$/\199.44 \299.64 ;/
