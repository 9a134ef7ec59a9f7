/^set_input_delay 300 /,/\]$/d
