# Constraints that make the test_clk pad 3.5 ns slow
source [file join [file dirname [file normalize [info script]]] .. .. constraints ijroc.sdc]

# The delay sits ahead of the phase generator, so the shift clocks must carry it once.
set_assigned_delay -cell -from [get_pins u_pad_test_clk.u_cell/pad] \
    -to [get_pins u_pad_test_clk.u_cell/p2c] 3.5
