$a set_load -pin_load 10 [get_ports {status_flag}]
