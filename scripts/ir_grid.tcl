# Static drop of the core rails for a table of instance powers, in a session without Liberty

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set out $::env(IR_OUT)
set stem $out/$::env(IR_MODE)

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
    read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# Instance powers
# With Liberty loaded, the grid analysis takes the timer's power of every cell, pads
# included, and adds any power set by hand. This session reads no Liberty, so that the
# table alone counts.
set handle [open $::env(IR_POWER_TABLE)]
set total_w 0.0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name watts
    set_pdnsim_inst_power -inst $name -power $watts
    set total_w [expr {$total_w + $watts}]
}
close $handle
puts [format "grid power %.3f mW" [expr {1e3 * $total_w}]]

# Drop per rail
# The solver feeds each rail at its block pins, which lie on the supply pads.
set results [open $stem.grid w]
foreach {rail volts} {VDD 1.2 VSS 0.0} {
    set voltage_file ${stem}_[string tolower $rail].csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $rail -voltage $volts
    analyze_power_grid -net $rail -voltage_file $voltage_file -error_file ${stem}_[string tolower $rail].rpt

    set worst_mv -1.0
    set worst_place ""
    set count 0
    if {[file isfile $voltage_file]} {
        set voltages [open $voltage_file]
        gets $voltages
        while {[gets $voltages line] >= 0} {
            lassign [split $line ","] instance terminal layer x y voltage
            if {![string is double -strict $voltage] || $voltage != $voltage} {
                continue
            }
            incr count
            set drop_mv [expr {1e3 * abs($volts - $voltage)}]
            if {$drop_mv > $worst_mv} {
                set worst_mv $drop_mv
                set worst_place "$instance/$terminal at ($x, $y)"
            }
        }
        close $voltages
    }
    puts $results [join [list $rail $count $worst_mv $worst_place] \t]
}
close $results
