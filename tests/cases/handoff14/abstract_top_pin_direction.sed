# apb_pready turned into an input
/^  PIN apb_pready$/,/^  END apb_pready$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
