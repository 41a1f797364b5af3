# IJsselmeer-ROC constraints, one file for the func and shift modes

# The mode comes from the sign-off run (func or shift). The flow reads the file in its own
# mode "flow", with test_mode and scan_en free, so that placement and repair see the shift
# paths beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(IJROC_MODE)]} {
    set mode $::env(IJROC_MODE)
} else {
    set mode flow
}
set functional [expr {$mode ne "shift"}]
set shifting [expr {$mode ne "func"}]

# core_clk
# 135 MHz at the slow corner. The setup uncertainty stays at 3% of the 115 MHz period.
set core_period 7.407
if {$functional} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
}

# link_clk
if {$functional} {
    create_clock -name link_clk -period 20.0 [get_ports link_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
}

# spi_sclk
if {$functional} {
    create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
    set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
    set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
}

# test_clk
create_clock -name test_clk -period 12.5 [get_ports test_clk]
set_clock_uncertainty -setup 0.375 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Shift phases
# Each phase is created where it enters the clock muxes, after the Johnson counter and the
# inverters of phases 2 and 3, so that the clock carries the counter's delay and the tree
# builder sees one clock on each mux input. A phase reaches its group's core_clk and
# link_clk muxes and, for the common group, the SPI clock mux, all on one net. The counter
# steps 00, 10, 11, 01 on the rising edges of test_clk, so phase g rises on edge 2g+1 and
# falls two test_clk periods later.
if {$shifting} {
    foreach group {0 1 2 3} {
        set first_edge [expr {2 * $group + 1}]
        set edges [list $first_edge [expr {$first_edge + 4}] [expr {$first_edge + 8}]]
        set group_mux_input [get_pins "*u_clock_reset*g_group*${group}*u_core_clk_mux*u_cell/A1"]
        set phase_net [get_nets -of_objects $group_mux_input]
        # Only the mux inputs take the phase. The same net feeds the inverter of a later
        # phase, and a clock created there would also reach that group's registers.
        set mux_inputs {}
        foreach pin [get_pins -of_objects $phase_net -filter "direction == input"] {
            if {[string match "*_mux*/A1" [get_full_name $pin]]} {
                lappend mux_inputs $pin
            }
        }
        create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
            -edges $edges $mux_inputs
        set_clock_uncertainty -setup 1.5 [get_clocks shift_clk$group]
        set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Functional mode holds the test pins low, which selects the functional clocks at every
# group mux, closes the scan muxes and holds the Johnson counter clear.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the test pins high, which selects the shift phases at every group mux
# and makes every scan flop shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# In the flow both sets of clocks reach the registers through the group muxes, but only one
# set at a time is selected by test_mode.
if {$mode eq "flow"} {
    set_clock_groups -physically_exclusive \
        -group [get_clocks {core_clk link_clk spi_sclk}] \
        -group [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
}

# The scan outputs reach out_data through its test-mode mux only, so with test_mode free the
# flow would see core_clk paths into the link output that no sign-off mode has, and its
# repair would buffer them in vain. In func mode out_data comes from the link clock alone.
if {$mode eq "flow"} {
    set_false_path -from [get_clocks core_clk] -to [get_ports {out_valid out_data[*]}]
}

# Crossings between the functional clocks
# The three functional clocks are asynchronous. Every crossing goes through a synchronizer
# or a FIFO with Gray pointers, so the setup check is replaced by a bound of one core_clk
# period on the wire between the two domains, and hold across them is meaningless.
if {$functional} {
    foreach {launch capture} {
        core_clk link_clk
        link_clk core_clk
        core_clk spi_sclk
        spi_sclk core_clk
    } {
        set_max_delay $core_period -ignore_clock_latency \
            -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# SRAM reads
# Every SRAM read takes two cycles. A read register loads A_DOUT only at the second edge
# after the macro's clock edge, and no access reaches the macro in the cycle between, so
# A_DOUT holds its value (assertions in the bank controllers and the frame table check this
# in every simulation). Setup gets two periods, and hold stays at the launching edge. A
# macro's only outputs are its A_DOUT pins, and each drives one read register and nothing
# else, so the paths from the macros are exactly the reads.
if {$functional} {
    set sram_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
    set_multicycle_path -setup 2 -from $sram_macros
    set_multicycle_path -hold 1 -from $sram_macros
}

# Sensor links
# Budgets count from the edge at the link_clk pad. In shift mode the tester drives every
# sensor pin of link g in group g, changing it a quarter period after that group's rising
# edge. Bits 3:0 are then scan inputs, the others are held.
if {$functional} {
    set sensor_inputs [get_ports {sensor*_frame sensor*_data[*]}]
    set_input_delay -clock link_clk -max 11.0 $sensor_inputs
    set_input_delay -clock link_clk -min 2.0 $sensor_inputs
}
if {$mode eq "shift"} {
    foreach group {0 1 2 3} {
        set group_inputs [get_ports "sensor${group}_frame sensor${group}_data[*]"]
        set_input_delay -clock shift_clk$group -max 12.5 $group_inputs
        set_input_delay -clock shift_clk$group -min 12.5 $group_inputs
    }
}

# Output link
# The SPI block, the BIST controller and the output link shift with group 3, the common
# group. In shift mode out_data[c] carries chain c of group c/4, and out_valid comes from
# the output link. The tester samples each a quarter period after the rising edge of its
# group, so the output delay is the other three quarters.
set common_group 3
if {$functional} {
    set link_outputs [get_ports {out_valid out_data[*]}]
    set_output_delay -clock link_clk -max 8.0 $link_outputs
    set_output_delay -clock link_clk -min 0.0 $link_outputs
}
if {$mode eq "shift"} {
    foreach group {0 1 2 3} {
        set first [expr {4 * $group}]
        set last [expr {$first + 3}]
        set group_outputs {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend group_outputs "out_data\[$bit\]"
        }
        if {$group == $common_group} {
            lappend group_outputs out_valid
        }
        set_output_delay -clock shift_clk$group -max 37.5 [get_ports $group_outputs]
        set_output_delay -clock shift_clk$group -min 37.5 [get_ports $group_outputs]
    }
}

# SPI
# The SPI block shifts with the common group in shift mode.
if {$functional} {
    set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
}
if {$mode eq "shift"} {
    set_input_delay -clock shift_clk$common_group -max 12.5 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock shift_clk$common_group -min 12.5 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay -clock shift_clk$common_group -max 37.5 [get_ports spi_miso]
    set_output_delay -clock shift_clk$common_group -min 37.5 [get_ports spi_miso]
}

# spi_cs_n into core_clk
# The core takes spi_cs_n through a synchronizer, so that a frame cut by a core reset stays
# cut until spi_cs_n has been high. The bound starts after the port's 40 ns input delay and
# gives the wire one core_clk period, as at the other crossings.
if {$functional} {
    set_max_delay [expr {40.0 + $core_period}] -ignore_clock_latency \
        -from [get_ports spi_cs_n] -to [get_clocks core_clk]
}

# Resets and self-test start
# The reset pads and bist_start are asynchronous, and each is released or taken through a
# synchronizer. Their paths are bounded by one core_clk period, to keep the release inside
# a cycle, and have no hold check. In test mode the reset pads drive the registers directly
# and the tester holds them released while the shift clocks run, so there the bound is a
# quarter of the shift period.
set asynchronous_inputs [get_ports {core_rst_n link_rst_n bist_start}]
if {$functional} {
    set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
    set_false_path -hold -from $asynchronous_inputs
}
if {$mode eq "shift"} {
    set_max_delay 12.5 -ignore_clock_latency -from $asynchronous_inputs
    set_false_path -hold -from $asynchronous_inputs
}

# Self-test status
# bist_done and bist_fail change only at the end of a self-test that takes many thousands
# of cycles, and the tester reads them long after. They get four core_clk
# periods to the pad, and keep their hold check on the same edge. In shift mode they come
# from the BIST controller in the common group.
set status_outputs [get_ports {bist_done bist_fail}]
if {$functional} {
    set_output_delay -clock core_clk -max 0.0 $status_outputs
    set_output_delay -clock core_clk -min 0.0 $status_outputs
    set_multicycle_path -setup 4 -to $status_outputs
    set_multicycle_path -hold 3 -to $status_outputs
}
if {$mode eq "shift"} {
    set_output_delay -clock shift_clk$common_group -max 37.5 $status_outputs
    set_output_delay -clock shift_clk$common_group -min 37.5 $status_outputs
}

# Board
# Every input is taken to be driven like an x8 buffer, and every output drives 8 pF.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]
