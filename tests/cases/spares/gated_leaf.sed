s/(spare_[0-9]+_flop \(\.CLK\()[^)]*(\).*\\u_apb_regs\.link_enable\[0\]\S* +\(\.CLK\(([^)]*)\))/\1\3\2/
