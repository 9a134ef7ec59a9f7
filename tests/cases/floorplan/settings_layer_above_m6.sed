s/^set signal_layers M2-M6/set signal_layers M2-M7/
