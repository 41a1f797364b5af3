# Constraints that leave one clock gate's branch 1 ns late
source [file join [file dirname [file normalize [info script]]] .. .. constraints ijroc.sdc]

# The first row of lane 0's first region buffer, as if its gate had been left without a
# balanced tree below it
set_assigned_delay -cell -from [get_pins {u_core.g_lane\[0\].u_lane.u_assembler.buffers\[0\].rows\[0\].u_row_gate.u_cell/CLK}] \
    -to [get_pins {u_core.g_lane\[0\].u_lane.u_assembler.buffers\[0\].rows\[0\].u_row_gate.u_cell/GCLK}] 1.0
