0,/\( spare_[0-9]+_flop CLK \)/ s/ \( spare_[0-9]+_flop CLK \)//
