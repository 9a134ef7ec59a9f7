s/(\\u_apb_regs\.link_enable\[3\]\S* +\(\.CLK\([^)]*\),\s*\.QN\([^)]*\),\s*\.D\()[^)]*/\11'bx/
