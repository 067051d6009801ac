/^set_clock_uncertainty -setup/d
