/^  PIN clk$/,/^  END clk$/d
