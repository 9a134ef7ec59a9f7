s/^set_clock_uncertainty -setup 25 /set_clock_uncertainty -setup 30 /
