s/\t(clknet_[A-Za-z0-9_]*_pclk)\t/\tclknet_missing_pclk\t/
