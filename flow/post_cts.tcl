# Timing repair on the built clock tree

proc mean_rise_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

proc mux_behind {pin} {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match *mux2* $master]} {
            return $cell
        }
        if {[string match *buf* $master]} {
            set mux [mux_behind [get_pins -of_objects $cell -filter "direction == output"]]
            if {$mux ne ""} {
                return $mux
            }
        }
    }
    return ""
}

# SPI tree in shift mode
# The SPI registers shift with group 3, but their tree starts at the SPI clock mux beside
# the south pads, and shift_clk3 reaches them about 0.7 ns before the rest of the group.
# Delay cells behind the mux bring them level. In functional mode this only delays
# spi_sclk's own registers, whose ports have 40 ns budgets. The latest rise at these
# registers is shift_clk3's, since its edge comes last.
set spi_pins [all_registers -clock spi_sclk -clock_pins]
set group_pins {}
foreach pin [all_registers -clock shift_clk3 -clock_pins] {
    if {[lsearch -exact $spi_pins $pin] < 0} {
        lappend group_pins $pin
    }
}

set spi_pad [get_cells -of_objects [get_pins -of_objects [get_nets spi_sclk]] \
    -filter "ref_name == sg13g2_IOPadIn"]
set spi_mux [mux_behind [get_pins -of_objects $spi_pad -filter "direction == output"]]
set spi_output [get_pins -of_objects $spi_mux -filter "direction == output"]
estimate_parasitics -placement

set delay_cell sg13g2_dlygate4sd1_1
set delays {}
for {set step 0} {$step < 8} {incr step} {
    set gap [expr {[mean_rise_arrival $group_pins] - [mean_rise_arrival $spi_pins]}]
    puts [format "SPI tree: shift_clk3 reaches the SPI registers %.3f ns before group 3" $gap]
    if {$gap < 0.2} {
        break
    }
    set loads [get_pins -of_objects [get_nets -of_objects $spi_output] -filter "direction == input"]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [lmap pin $loads {get_full_name $pin}] \
        -buffer_name spi_clock_delay -net_name spi_clock_delay]
    lappend delays $delay
    estimate_parasitics -placement
}
foreach delay $delays {
    set_dont_touch $delay
}
detailed_placement

# Constraints on the built tree
# Port budgets follow the tree, so the SDC is read again now that the clocks propagate.
set ::clock_tree_built 1
read_sdc $::env(IJROC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
