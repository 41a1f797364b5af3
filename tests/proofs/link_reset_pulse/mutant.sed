s/^module clock_reset /module clock_reset_mutant /
s/link_reset_pulse <= link_running_last & ~link_running;/link_reset_pulse <= ~link_running_last \& ~link_running;/
