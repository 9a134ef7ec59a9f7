/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
