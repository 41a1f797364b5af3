# Timing repair on the built clock tree

# Copy regions
# The regions of the triplicated copies return after the tree, and the tree's buffers that
# one copy alone holds join its group, so the legalizer moves them into its region.
restore_regions $::copy_regions_lifted
source [file join [file dirname [info script]] copy_buffers.tcl]
detailed_placement

proc mean_rise_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

# Group 3 pins of another clock
proc common_group_pins {clock} {
    set reached {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set reached [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [all_registers -clock shift_clk3 -clock_pins] {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "clock tree: no register takes both $clock and shift_clk3"
    }
    return $pins
}

# Mux that passes these clocks
proc clock_mux {clocks} {
    set muxes {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set passed [lmap clock [get_property $output clocks] {get_name $clock}]
        set missing 0
        foreach clock $clocks {
            if {$clock ni $passed} {
                set missing 1
            }
        }
        if {!$missing} {
            lappend muxes $cell
        }
    }
    if {[llength $muxes] != 1} {
        error "clock tree: [llength $muxes] muxes pass $clocks, where one is expected"
    }
    return $muxes
}

# Branch delay behind a mux
proc branch_delay {mux} {
    set net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1
        || ![[sta::sta_to_db_inst [get_cells -of_objects $loads]] isDoNotTouch]} {
        error "clock tree: [get_full_name $mux] drives no single branch delay cell"
    }
    return [get_cells -of_objects $loads]
}

# Common group in shift mode
# Group 3 takes three branches in shift mode: the core_clk and link_clk trees below its
# muxes at the centre, and the SPI tree below the SPI clock mux beside the south pads. The
# latest rise at these registers is shift_clk3's, since its edge comes last, so the means
# below are shift_clk3's arrivals.
set core_pins [common_group_pins core_clk]
set link_pins [common_group_pins link_clk]
set spi_pins [common_group_pins spi_sclk]
estimate_parasitics -placement

# Link branch
# The output link at the east edge hangs on this group's link_clk branch, which therefore
# ends later than the other groups' link branches. The branch's delay cell was chosen
# before the tree existed, so it is now swapped for the cell that brings the branch's mean
# nearest the core_clk branch's. In functional mode this only moves link_clk registers.
set link_delay [branch_delay [clock_mux {link_clk shift_clk3}]]
unset_dont_touch $link_delay
set link_choice ""
foreach cell_type {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    replace_cell $link_delay $cell_type
    estimate_parasitics -placement
    set gap [expr {[mean_rise_arrival $link_pins] - [mean_rise_arrival $core_pins]}]
    puts [format "Link branch: with %s, shift_clk3 reaches the link_clk registers %+.3f ns\
        from the core_clk registers" $cell_type $gap]
    if {$link_choice eq "" || abs($gap) < abs($link_gap)} {
        set link_choice $cell_type
        set link_gap $gap
    }
}
replace_cell $link_delay $link_choice
set_dont_touch $link_delay
puts "Link branch: [get_full_name $link_delay] is $link_choice"

# SPI branch
# Even behind the SPI mux's own branch delay, shift_clk3 can reach the SPI registers some
# tenths of a nanosecond before the rest of the group. Delay cells before the first level
# of their tree bring the two means level, to within half a cell. The tree builder puts
# its inverters between the pad and the mux, so the mux is found by its clocks, and no
# buffer can be inserted after the dont_touch branch delay, so the cells go before the
# loads of the net below it. In functional mode this only delays spi_sclk's own registers,
# whose ports have 40 ns budgets.
set group_pins [concat $core_pins $link_pins]
set spi_mux [clock_mux {spi_sclk shift_clk3}]
set spi_delay [branch_delay $spi_mux]
set root_net [get_nets -of_objects [get_pins -of_objects $spi_delay -filter "direction == output"]]
set root_loads [lmap pin [get_pins -of_objects $root_net -filter "direction == input"] \
    {get_full_name $pin}]
if {[llength $root_loads] == 0} {
    error "SPI tree: no loads on [get_full_name $root_net] below [get_full_name $spi_mux]"
}
puts "SPI tree: [get_full_name $spi_mux] drives [llength $spi_pins] registers,\
    first level $root_loads"

set delay_cell sg13g2_dlygate4sd1_1
set gap_threshold 0.1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delays {}
estimate_parasitics -placement
set gap [expr {[mean_rise_arrival $group_pins] - [mean_rise_arrival $spi_pins]}]
puts [format "SPI tree: shift_clk3 reaches the SPI registers %.3f ns before group 3" $gap]
while {$gap > $gap_threshold} {
    if {[llength $delays] == 8} {
        error [format "SPI tree: still %.3f ns early after %d delay cells" $gap [llength $delays]]
    }
    set box [[sta::sta_to_db_pin [get_pins [lindex $root_loads 0]]] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu) + 4.0}]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $root_loads \
        -location [list $x $y] -buffer_name spi_clock_delay -net_name spi_clock_delay]
    if {$delay eq "" || $delay eq "NULL"} {
        error "SPI tree: no delay cell inserted before $root_loads"
    }
    lappend delays $delay
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {[mean_rise_arrival $group_pins] - [mean_rise_arrival $spi_pins]}]
    puts [format "SPI tree: %s added, shift_clk3 reaches the SPI registers %.3f ns before group 3" \
        [get_full_name $delay] $gap]
    if {$gap >= $previous} {
        error "SPI tree: [get_full_name $delay] did not delay the SPI registers"
    }
}
puts "SPI tree: [llength $delays] delay cells"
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
# The copy regions are lifted again for the repair, with the copies' cells locked in place,
# since the repair shortens no wire around a region. Then they return, and the cells that the
# repair added to a copy join its group before legalization.
set lifted [lift_regions 1]
repair_timing_helper
restore_regions $lifted
source [file join [file dirname [info script]] copy_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
