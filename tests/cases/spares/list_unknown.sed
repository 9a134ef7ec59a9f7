0,/^spare_[0-9]+_flop\t/ s/^(spare_[0-9]+_flop)\t/\1_absent\t/
