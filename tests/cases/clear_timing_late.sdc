# Constraints of the clear timing check's bad input
create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {d_in clear_n_in}]
set_output_delay -clock clk 0.0 [get_ports q_out]
set_max_delay 2.0 -from [get_ports rst_n]
