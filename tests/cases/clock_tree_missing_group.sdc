# Constraints that lost the shift clock of group 2
source [file join [file dirname [file normalize [info script]]] .. .. constraints ijroc.sdc]

if {$mode eq "shift"} {
    delete_clock [get_clocks shift_clk2]
}
