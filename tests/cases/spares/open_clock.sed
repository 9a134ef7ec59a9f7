0,/ spare_[0-9]+_flop \(/ s/( spare_[0-9]+_flop \(\.CLK\()[^)]*\)/\1)/
