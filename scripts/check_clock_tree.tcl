# Insertion delay, skew and clock slew of ijroc in one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set max_insertion_ns 3.5
set max_skew_ns 0.6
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

# Libraries of the corner
# The pads' Liberty is the kit's own, as sign-off reads it, beside the bond pads' view.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pad_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set root [file normalize [file join [file dirname [info script]] ..]]
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    judge 0 "no libraries for corner $corner"
    finish
}
lassign [dict get $corner_libraries $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $pad_dir/lib/$pads.lib
read_liberty $root/views/bondpad_70x70.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${memory}_$memories.lib
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$memory.lef
}
read_def $::env(CLOCK_DEF)

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::update_generated_clks

# Parasitics
# A placed design has no wires yet, so its parasitics are estimated from placement. The
# clocks are propagated first, since the estimate leaves out the nets of ideal clocks.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics from $::env(CLOCK_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement (no SPEF given)"
}

puts "mode $mode, corner $corner, [llength [get_cells *]] instances"

# Clocks that the mode must have
# Insertion delay is bounded from the core_clk and test_clk pads only. The shift groups
# count from the test_clk pad, since their source latency runs through the phase generator.
set expected {
    func {core_clk link_clk spi_sclk test_clk}
    shift {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
}
if {![dict exists $expected $mode]} {
    judge 0 "unknown mode $mode"
    finish
}
set bounded_clocks {core_clk test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# Latency of every register clock pin
# Every flip-flop of the design takes the rising edge, so the rise arrival at each register
# clock pin is read, less the time of the clock's rising edge, and a register that takes a
# falling edge fails, since it would be left out. The arrival of a generated clock already
# holds its source latency through the phase generator. report_clock_latency adds that
# source latency a second time, so its totals are not used.
# Insertion delay is the latest latency with the derate of the constraints. Skew is the
# spread of latencies with the derate taken off, so that it measures the tree alone.
proc pin_latencies {name {extra {}}} {
    set clock [get_clocks $name]
    set edge [sta::time_sta_ui [$clock time rise]]
    set least 1e9
    set most -1e9
    set least_pin ""
    set most_pin ""
    foreach pin [concat [all_registers -rise_clock $name -clock_pins] $extra] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            return [list error "[get_full_name $pin] takes [llength $clocks] clocks"]
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            return [list error "[get_full_name $pin] has no arrival"]
        }
        if {$early - $edge < $least} {
            set least [expr {$early - $edge}]
            set least_pin [get_full_name $pin]
        }
        if {$late - $edge > $most} {
            set most [expr {$late - $edge}]
            set most_pin [get_full_name $pin]
        }
    }
    if {$most_pin eq ""} {
        return [list error "no register clock pins"]
    }
    return [list $least $most $least_pin $most_pin]
}

# SRAM clock pins
# The ten SRAMs are core_clk sinks too. Their clock pins are counted with the registers, and
# the figures without them are printed beside.
proc sram_clock_pins {name} {
    set pins {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ne "A_CLK"} {
                continue
            }
            foreach clock [get_property $pin clocks] {
                if {[get_name $clock] eq $name} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

set derated {}
foreach name [dict get $expected $mode] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        judge 0 "$name: the constraints create no such clock in mode $mode"
        continue
    }
    set pins [llength [all_registers -rise_clock $name -clock_pins]]
    # Lockup latches open on the sender's low phase by design, so they are left out here.
    set falling {}
    foreach pin [all_registers -fall_clock $name -clock_pins] {
        if {![string match "scan_chain*_lockup*" [get_full_name $pin]]} {
            lappend falling $pin
        }
    }
    if {[llength $falling]} {
        judge 0 "$name: [llength $falling] register clock pins take its falling edge, such as [get_full_name [lindex $falling 0]]"
    }
    set srams [sram_clock_pins $name]
    if {$name eq "core_clk" && [llength $srams] != 10} {
        judge 0 "$name: [llength $srams] SRAM clock pins carry it, 10 expected"
    }
    set latency [pin_latencies $name $srams]
    if {[lindex $latency 0] eq "error"} {
        judge 0 "$name: no latency read, [lindex $latency 1]"
        continue
    }
    dict set derated $name [concat [expr {$pins + [llength $srams]}] [llength $srams] $latency]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
dict for {name figures} $derated {
    lassign $figures pins sram_count least most least_pin most_pin
    set srams [sram_clock_pins $name]
    set latency [pin_latencies $name $srams]
    if {[lindex $latency 0] eq "error"} {
        judge 0 "$name: no latency read without derate, [lindex $latency 1]"
        continue
    }
    lassign $latency plain_least plain_most
    set skew [expr {$plain_most - $plain_least}]

    puts [format "%s: %d clock pins (%d of SRAMs), latency %.3f to %.3f ns (derated), %.3f to %.3f ns (not derated)" \
        $name $pins $sram_count $least $most $plain_least $plain_most]
    if {$sram_count > 0} {
        lassign [pin_latencies $name] alone_least alone_most
        puts [format "      without the SRAMs: latency %.3f to %.3f ns (not derated), skew %.3f ns" \
            $alone_least $alone_most [expr {$alone_most - $alone_least}]]
    }
    puts "      earliest $least_pin"
    puts "      latest   $most_pin"
    if {$name in $bounded_clocks} {
        judge [expr {$most <= $max_insertion_ns}] \
            [format "%s: insertion delay %.3f ns, limit %.1f ns" $name $most $max_insertion_ns]
    } else {
        puts [format "      insertion delay %.3f ns, not bounded" $most]
    }
    judge [expr {$skew <= $max_skew_ns}] [format "%s: skew %.3f ns, limit %.1f ns" $name $skew $max_skew_ns]
}

# Sinks behind clock gates
# Every register behind a clock gate must carry its group's clock and lie within the skew
# limit of the ungated registers. The sinks are found by tracing each gate's output through
# buffers, inverters, delay cells and further gates down to register clock pins, so a
# register that the trace reaches but the clock does not is counted as a failure.
proc gate_sinks {inst clock_pins} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {[dict exists $clock_pins $name]} {
                    lappend sinks $name
                    dict set ::sink_cells $name [$load getInst]
                    continue
                }
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
                    lappend pending [$load getInst]
                } else {
                    lappend sinks "unclocked $name"
                }
            }
        }
    }
    return $sinks
}

# Lockup latches take the sender's clock, behind its gate too, on the falling edge. They
# count as clocked sinks but stay out of the latency spread, as above.
set clock_pin_clock {}
foreach name [dict keys $derated] {
    foreach pin [all_registers -fall_clock $name -clock_pins] {
        dict set clock_pin_clock [string map {\\ {}} [get_full_name $pin]] [list $name ""]
    }
    foreach pin [all_registers -rise_clock $name -clock_pins] {
        dict set clock_pin_clock [string map {\\ {}} [get_full_name $pin]] [list $name $pin]
    }
}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gated_total 0
set unclocked {}
set empty_gates {}
set gated_arrivals {}
set gated_sinks {}
set gate_distances {}
set sink_cells {}
foreach inst $gates {
    # A gate behind another gate is traced from the outer one.
    set clock_in [[$inst findITerm CLK] getNet]
    set nested 0
    foreach iterm [$clock_in getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp} [[[$iterm getInst] getMaster] getName]]} {
            set nested 1
        }
    }
    set sinks [gate_sinks $inst $clock_pin_clock]
    if {[llength $sinks] == 0} {
        lappend empty_gates [$inst getName]
    }
    # Distance from the gate to the middle of its registers
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sink $sinks {
        if {![string match "unclocked *" $sink]} {
            set box [[dict get $::sink_cells $sink] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count > 0} {
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend gate_distances [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $sum_x / $count)
            + abs(([$box yMin] + [$box yMax]) / 2.0 - $sum_y / $count)) / $dbu}]
    }
    foreach sink $sinks {
        if {[string match "unclocked *" $sink]} {
            lappend unclocked [string range $sink 10 end]
            continue
        }
        if {!$nested} {
            incr gated_total
        }
        lassign [dict get $clock_pin_clock $sink] clock pin
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        dict lappend gated_arrivals $clock [list $arrival [$inst getName]]
        dict set gated_sinks $sink 1
    }
}
set register_pins [dict size $clock_pin_clock]
puts [format "clock gates: %d, with %d of %d register clock pins behind them" \
    [llength $gates] $gated_total $register_pins]
if {[llength $gate_distances]} {
    set sorted [lsort -real $gate_distances]
    puts [format "clock gates: distance to the middle of their registers %.1f um median, %.1f um at most" \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
judge [expr {[llength $unclocked] == 0}] \
    "every register behind a clock gate carries a clock of mode $mode ([llength $unclocked] do not[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}])"
judge [expr {[llength $empty_gates] == 0}] \
    "every clock gate drives a register ([llength $empty_gates] drive none[expr {[llength $empty_gates] ? ", such as [lindex $empty_gates 0]" : ""}])"
dict for {name figures} $derated {
    if {![dict exists $gated_arrivals $name]} {
        continue
    }
    set edge [sta::time_sta_ui [[get_clocks $name] time rise]]
    set ungated_least 1e9
    set ungated_most -1e9
    set gated_least 1e9
    set gated_most -1e9
    set worst_gate ""
    foreach entry [dict get $gated_arrivals $name] {
        lassign $entry arrival gate
        set latency [expr {$arrival - $edge}]
        if {$latency < $gated_least} {
            set gated_least $latency
        }
        if {$latency > $gated_most} {
            set gated_most $latency
            set worst_gate $gate
        }
    }
    foreach pin [all_registers -rise_clock $name -clock_pins] {
        if {[dict exists $gated_sinks [string map {\\ {}} [get_full_name $pin]]]} {
            continue
        }
        set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
        if {$latency < $ungated_least} {
            set ungated_least $latency
        }
        if {$latency > $ungated_most} {
            set ungated_most $latency
        }
    }
    set spread [expr {max($gated_most, $ungated_most) - min($gated_least, $ungated_least)}]
    judge [expr {$spread <= $max_skew_ns}] [format \
        "%s: %d sinks behind gates at %.3f to %.3f ns, ungated sinks at %.3f to %.3f ns (not derated), spread %.3f ns, limit %.1f ns; latest gate %s" \
        $name [llength [dict get $gated_arrivals $name]] $gated_least $gated_most $ungated_least $ungated_most \
        $spread $max_skew_ns $worst_gate]
}

# Spare flip-flops
# An unused spare, whose output is open, has its clock pin tied low and counts as no sink. A
# spare that a change has put to use is a register like any other.
set spares 0
set clocked_spares {}
foreach cell [get_cells -quiet spare_c*] {
    if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    set output_net [get_nets -quiet -of_objects $output]
    if {[llength $output_net] && [llength [get_pins -quiet -of_objects $output_net]] > 1} {
        continue
    }
    incr spares
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_tielo"} {
        lappend clocked_spares [get_full_name $cell]
    }
}
judge [expr {[llength $clocked_spares] == 0}] \
    "unused spare flip-flops: $spares, each with its clock pin tied low and counted as no sink ([llength $clocked_spares] otherwise[expr {[llength $clocked_spares] ? ", such as [lindex $clocked_spares 0]" : ""}])"

# Clock slew
# Measured only where the constraints limit it on clock paths.
set handle [open $::env(CLOCK_SDC)]
set sdc_text [read $handle]
close $handle
set slew_limit ""
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
        regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> slew_limit
    }
}
if {$slew_limit eq ""} {
    puts "note: the constraints set no slew limit on clock paths (set_max_transition -clock_path), so clock slew is not measured"
} else {
    set worst_slew 0.0
    set worst_pin ""
    set pin_count 0
    foreach net [sta::find_all_clk_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            incr pin_count
            foreach transition {rise fall} {
                set slew [get_property $pin slew_max_$transition]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    judge [expr {$pin_count > 0 && $worst_slew <= $slew_limit}] \
        [format "clock slew %.3f ns at %s, worst of %d clock tree pins, limit %s ns" \
            $worst_slew $worst_pin $pin_count $slew_limit]
}

finish
