# Static IR drop of each core rail in shift mode, at 1.25 times the shift workload's power

set supply_volts 1.2
set workload_scale 1.25
set limit_pct 2.0
set supply_pads 6
set least_annotated_pct 95.0
set failures 0
set passes 0

proc judge {passed message} {
    if {$passed} {
        puts "ok    $message"
        incr ::passes
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc finish {} {
    puts "$::passes passed, $::failures failed"
    exit [expr {$::failures > 0}]
}

# Inputs
foreach variable {IR_DEF IR_ACTIVITY IR_SCOPE IR_SDC IR_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        judge 0 "$variable is not set"
        finish
    }
}
foreach variable {IR_DEF IR_ACTIVITY IR_SDC} {
    if {![file isfile $::env($variable)]} {
        judge 0 "no file $::env($variable) ($variable)"
        finish
    }
}
file mkdir $::env(IR_OUT)

# Libraries at the typical corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
    read_liberty $sram_dir/lib/${memory}_typ_1p20V_25C.lib
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
    read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(IR_DEF)

# Shift mode
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A placed design has no wires yet, so its parasitics are estimated from placement.
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    puts "parasitics from $::env(IR_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement (no SPEF given)"
}

# Activity of the shift workload
if {[string match -nocase *.saif $::env(IR_ACTIVITY)]} {
    read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
} else {
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
regexp {vcd\s+(\d+)} $annotation -> annotated
regexp {saif\s+(\d+)} $annotation -> saif_annotated
if {[info exists saif_annotated]} {
    set annotated [expr {$annotated + $saif_annotated}]
}
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
judge [expr {$annotated_pct >= $least_annotated_pct}] \
    [format "activity on %.1f%% of %d pins from %s, at least %.0f%%" \
        $annotated_pct [expr {$annotated + $unannotated}] [file tail $::env(IR_ACTIVITY)] $least_annotated_pct]
if {$annotated_pct < $least_annotated_pct} {
    finish
}

# Power
set total_w [lindex [sta::design_power [sta::cmd_scene]] 3]
if {![string is double -strict $total_w] || $total_w != $total_w || $total_w <= 0.0 || $total_w > 10.0} {
    judge 0 "shift workload power is $total_w W"
    finish
}
puts [format "shift workload power %.2f mW, scaled %.2f mW" [expr {1e3 * $total_w}] \
    [expr {1e3 * $total_w * $workload_scale}]]
report_power > $::env(IR_OUT)/power.rpt

# Supply pads
# Each rail is fed only at its pads: the block pins of the supply nets lie on the bond pads.
set block [ord::get_db_block]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set pins 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            incr pins [llength [$bterm getBPins]]
        }
    }
    judge [expr {$pins == $supply_pads}] "$rail fed at $pins pads, $supply_pads expected"
}

# Static drop per rail
# The drop is linear in current, so the drop at the workload's own power is scaled by 1.25.
set limit_mv [expr {10.0 * $limit_pct * $supply_volts}]
foreach {rail volts} [list VDD $supply_volts VSS 0.0] {
    set voltage_file $::env(IR_OUT)/[string tolower $rail].csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $rail -voltage $volts
    analyze_power_grid -net $rail -voltage_file $voltage_file -error_file $::env(IR_OUT)/[string tolower $rail].rpt

    set worst_mv ""
    set worst_place ""
    set count 0
    if {[file isfile $voltage_file]} {
        set handle [open $voltage_file]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line ","] instance terminal layer x y voltage
            if {![string is double -strict $voltage] || $voltage != $voltage} {
                continue
            }
            incr count
            set drop_mv [expr {1e3 * abs($volts - $voltage)}]
            if {$worst_mv eq "" || $drop_mv > $worst_mv} {
                set worst_mv $drop_mv
                set worst_place "$instance/$terminal at ($x, $y)"
            }
        }
        close $handle
    }
    if {$worst_mv eq "" || !$count} {
        judge 0 "$rail: no voltages from the power grid analysis"
        continue
    }
    set scaled_mv [expr {$worst_mv * $workload_scale}]
    judge [expr {$scaled_mv <= $limit_mv}] \
        [format "%s: worst drop %.2f mV at the workload's power, %.2f mV (%.2f%%) at 1.25 times, limit %.1f mV, at %s" \
            $rail $worst_mv $scaled_mv [expr {100.0 * $scaled_mv / (1e3 * $supply_volts)}] $limit_mv $worst_place]
}

finish
