s/(\\u_apb_regs\.link_enable\[3\]\S* +\(\.CLK\()[^)]*(\).*\\u_apb_regs\.read_data\[0\]\S* +\(\.CLK\(([^)]*)\))/\1\3\2/
