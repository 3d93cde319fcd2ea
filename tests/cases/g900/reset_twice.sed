# the reset bound appears twice
/^set_max_delay 1250 -ignore_clock_latency -from \$reset_ports/p
