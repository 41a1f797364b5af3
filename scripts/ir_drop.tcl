# Static IR drop of each core rail at 1.25 times a mode's workload power

set supply_volts 1.2
set workload_scale 1.25
set limit_pct 2.0
set supply_pads 6
set least_annotated_pct 95.0
set failures 0
set passes 0
set report_lines {}

proc judge {passed message} {
    if {$passed} {
        puts "ok    $message"
        incr ::passes
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
    lappend ::report_lines [expr {$passed ? "ok    $message" : "FAIL  $message"}]
}

proc note {message} {
    puts "note: $message"
    lappend ::report_lines "note: $message"
}

proc finish {} {
    set verdict [expr {$::failures > 0 ? "FAIL" : "PASS"}]
    if {[info exists ::report_file]} {
        set handle [open $::report_file w]
        puts $handle "Static IR drop, $::mode mode"
        puts $handle ""
        foreach line $::report_lines {
            puts $handle $line
        }
        puts $handle ""
        puts $handle "IR $verdict: $::passes passed, $::failures failed"
        close $handle
    }
    puts "$::passes passed, $::failures failed"
    exit [expr {$::failures > 0}]
}

# Inputs
set mode shift
if {[info exists ::env(IR_MODE)] && $::env(IR_MODE) ne ""} {
    set mode $::env(IR_MODE)
}
foreach variable {IR_DEF IR_ACTIVITY IR_SCOPE IR_SDC IR_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        judge 0 "$variable is not set"
        finish
    }
}
file mkdir $::env(IR_OUT)
set report_file $::env(IR_OUT)/ir_$mode.rpt
if {[info exists ::env(IR_REPORT)] && $::env(IR_REPORT) ne ""} {
    set report_file $::env(IR_REPORT)
}
foreach variable {IR_DEF IR_ACTIVITY IR_SDC} {
    if {![file isfile $::env($variable)]} {
        judge 0 "no file $::env($variable) ($variable)"
        finish
    }
}
if {[info exists ::env(IR_COMMIT)]} {
    note "commit $::env(IR_COMMIT)"
}
note "layout $::env(IR_DEF)"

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

# Mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# Parasitics at the typical corner
# A placed design has no wires yet, so its parasitics are estimated from placement.
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    if {![file isfile $::env(IR_SPEF)]} {
        judge 0 "no file $::env(IR_SPEF) (IR_SPEF)"
        finish
    }
    read_spef $::env(IR_SPEF)
    note "parasitics $::env(IR_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement, no SPEF given"
}

# Workload activity
# read_saif takes an instance name as it stands, so a name written escaped (u_core\._2216_)
# matches nothing. The SAIF is read from a copy with the escapes removed.
set activity $::env(IR_ACTIVITY)
note "activity $activity, scope $::env(IR_SCOPE)"
set window_file [file rootname $activity].window
if {[file isfile $window_file]} {
    set handle [open $window_file]
    note [string trim [read $handle]]
    close $handle
}
if {[string match -nocase *.saif $activity]} {
    set plain $::env(IR_OUT)/${mode}_plain.saif
    set source_handle [open $activity]
    set plain_handle [open $plain w]
    while {[gets $source_handle line] >= 0} {
        if {[string match "*(INSTANCE *" $line]} {
            set line [string map {\\ {}} $line]
        }
        puts $plain_handle $line
    }
    close $source_handle
    close $plain_handle
    read_saif -scope $::env(IR_SCOPE) $plain
} else {
    read_vcd -scope $::env(IR_SCOPE) $activity
}

# Annotation
# Every signal pin of a leaf cell that is on a net counts, clock pins included. A pin that
# the file misses takes activity propagated from its driver.
set pad_types {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[string match PAD* $type] || $type eq "COVER"} {
            dict set pad_types [$master getName] $type
        }
    }
}
set pins 0
set annotated 0
foreach instance [get_cells *] {
    if {![$instance is_leaf]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "saif" || $origin eq "vcd"} {
            incr annotated
        }
    }
}
set annotated_pct [expr {100.0 * $annotated / max(1, $pins)}]
judge [expr {$annotated_pct >= $least_annotated_pct}] \
    [format "activity on %.1f%% of %d pins from %s, at least %.0f%%" \
        $annotated_pct $pins [file tail $activity] $least_annotated_pct]
if {$annotated_pct < $least_annotated_pct} {
    finish
}

# Power
# The pad cells' own current is left out of the grid, as in the sign-off command's IR
# check: it flows in the pad ring beside the supply pads, not through the core grid.
set scene [sta::cmd_scene]
set total_w [lindex [sta::design_power $scene] 3]
if {![string is double -strict $total_w] || $total_w != $total_w || $total_w <= 0.0 || $total_w > 10.0} {
    judge 0 "$mode workload power is $total_w W"
    finish
}
set power_table $::env(IR_OUT)/${mode}_instances.tsv
set table [open $power_table w]
set pad_w 0.0
set grid_w 0.0
foreach instance [get_cells *] {
    if {![$instance is_leaf]} {
        continue
    }
    set watts [lindex [sta::instance_power $instance $scene] 3]
    if {[dict exists $pad_types [get_property $instance ref_name]]} {
        set pad_w [expr {$pad_w + $watts}]
    } elseif {$watts > 0.0} {
        puts $table "[[sta::sta_to_db_inst $instance] getName]\t$watts"
        set grid_w [expr {$grid_w + $watts}]
    }
}
close $table
note [format "%s workload power %.2f mW, of which %.2f mW in the core and %.2f mW in the pad cells" \
    $mode [expr {1e3 * $total_w}] [expr {1e3 * $grid_w}] [expr {1e3 * $pad_w}]]
note [format "grid current from %.2f mW, and %.2f mW at 1.25 times" \
    [expr {1e3 * $grid_w}] [expr {1e3 * $grid_w * $workload_scale}]]
report_power > $::env(IR_OUT)/power_$mode.rpt

# Supply pads
# Each rail is fed only at its pads: the block pins of the supply nets lie on the bond pads.
set block [ord::get_db_block]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set places {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend places [format "(%.0f, %.0f)" \
                    [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
            }
        }
    }
    judge [expr {[llength $places] == $supply_pads}] \
        "$rail fed at [llength $places] pads, $supply_pads expected, at [join $places {, }] um"
}

# Static drop per rail
# The grid is solved in a session without Liberty (scripts/ir_grid.tcl). The drop is linear
# in current, so the drop at the workload's own power is scaled by 1.25.
set grid_file $::env(IR_OUT)/$mode.grid
file delete $grid_file
set ::env(IR_POWER_TABLE) $power_table
if {[catch {exec openroad -no_init -threads 4 -exit [file dirname [info script]]/ir_grid.tcl \
        > $::env(IR_OUT)/${mode}_grid.log 2>@1} message]} {
    judge 0 "power grid analysis stopped, see $::env(IR_OUT)/${mode}_grid.log"
    finish
}
set results {}
if {[file isfile $grid_file]} {
    set handle [open $grid_file]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] rail count worst_mv worst_place
        dict set results $rail [list $count $worst_mv $worst_place]
    }
    close $handle
}
set limit_mv [expr {10.0 * $limit_pct * $supply_volts}]
foreach rail {VDD VSS} {
    if {![dict exists $results $rail]} {
        judge 0 "$mode $rail: no voltages from the power grid analysis"
        continue
    }
    lassign [dict get $results $rail] count worst_mv worst_place
    if {!$count || $worst_mv < 0.0} {
        judge 0 "$mode $rail: no voltages from the power grid analysis"
        continue
    }
    set scaled_mv [expr {$worst_mv * $workload_scale}]
    judge [expr {$scaled_mv <= $limit_mv}] \
        [format "%s %s: worst drop %.2f mV (%.2f%%) at the workload's power, %.2f mV (%.2f%%) at 1.25 times, limit %.1f mV (%.0f%%), at %s" \
            $mode $rail $worst_mv [expr {100.0 * $worst_mv / (1e3 * $supply_volts)}] \
            $scaled_mv [expr {100.0 * $scaled_mv / (1e3 * $supply_volts)}] $limit_mv $limit_pct $worst_place]
}

finish
