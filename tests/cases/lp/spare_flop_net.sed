# The first spare flop of the list is put on a clock net that is not in the layout
0,/\t(clknet_[A-Za-z0-9_]*)\t/s//\tclknet_missing\t/
