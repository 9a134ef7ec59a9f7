/^  PIN out3_tvalid$/,/^  END out3_tvalid$/s/^( *RECT ).*;$/\1 96.000 0 96.032 0.069 ;/
