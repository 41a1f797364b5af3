# Timing of the clears that a clock edge asserts, into the registers that they do not clear
#
# A register's clear or preset pin is traced back through buffers, inverters, delay cells,
# the muxes whose select the mode holds constant, and the inputs of other gates, to the
# registers and ports that drive it. A source register asserts the clear at a clock edge
# unless it and the registers that feed it under the same clear form a chain that an edge
# can only release: with every one of them at its released value, every data input is at
# its released value too, as in a reset synchronizer whose first stage takes a constant.
# A port with an input delay asserts it at an edge of its clock. The timer's clear and
# preset to output arcs are on, and every path from such a source through such a clear pin
# into a register that the same clear does not hold is reported; negative slack fails.
#
# Environment: CLEAR_DEF (a placed or routed DEF) or CLEAR_NETLIST with CLEAR_TOP (a
# gate-level Verilog netlist), CLEAR_SDC, CLEAR_MODE (func), CLEAR_SPEF (optional; a routed
# DEF is extracted with the platform's rules without it, a placed one estimated), CLEAR_OUT
# (folder for the report).

set sta_preset_clear_arcs_enabled 1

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

set mode [expr {[info exists ::env(CLEAR_MODE)] ? $::env(CLEAR_MODE) : "func"}]
set out [expr {[info exists ::env(CLEAR_OUT)] ? $::env(CLEAR_OUT) : "."}]
file mkdir $out

# Libraries of the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pad_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set root [file normalize [file join [file dirname [info script]] ..]]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pad_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $root/views/bondpad_70x70.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${memory}_slow_1p08V_125C.lib
}

# Design
set placed 0
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$memory.lef
}
if {[info exists ::env(CLEAR_DEF)] && $::env(CLEAR_DEF) ne ""} {
    read_def $::env(CLEAR_DEF)
    set placed 1
    puts "design $::env(CLEAR_DEF)"
} elseif {[info exists ::env(CLEAR_NETLIST)] && $::env(CLEAR_NETLIST) ne ""} {
    read_verilog $::env(CLEAR_NETLIST)
    link_design $::env(CLEAR_TOP)
    puts "design $::env(CLEAR_NETLIST), no wires"
} else {
    judge 0 "no design: set CLEAR_DEF or CLEAR_NETLIST"
    finish
}

set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CLEAR_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLEAR_SPEF)] && $::env(CLEAR_SPEF) ne ""} {
    read_spef $::env(CLEAR_SPEF)
    puts "parasitics from $::env(CLEAR_SPEF)"
} elseif {$placed} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/extracted.spef
        read_spef $out/extracted.spef
        puts "parasitics extracted from the routed wires with the platform's rules, nominal RC"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
    }
}

# Pins and cells
proc pin_name {pin} {
    return [get_full_name $pin]
}

proc lib_name {pin} {
    return [get_property $pin lib_pin_name]
}

proc cell_of {pin} {
    return [get_cells -of_objects $pin]
}

proc cell_input {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[lib_name $pin] eq $name} {
            return $pin
        }
    }
    return ""
}

proc cell_inputs {cell} {
    return [get_pins -of_objects $cell -filter "direction == input"]
}

set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

proc is_register {cell} {
    return [dict exists $::register_cells [get_full_name $cell]]
}

# The driver of a pin's net: an output pin of a cell, or a port
proc driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        return [list pin [lindex $drivers 0]]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 1 && [llength $drivers] == 0} {
        return [list port [lindex $ports 0]]
    }
    return ""
}

proc logic_value {pin} {
    return [sta::pin_sim_logic_value $pin]
}

# Sources of a clear pin
# Returns the driving nets' last cell output before the sources (the root, which names the
# clear) and the source registers and ports. Gates of several inputs are passed through
# every input whose value the mode does not fix; a mux whose select it fixes, through the
# selected input only.
proc clear_sources {pin} {
    set root ""
    set sources {}
    set pending [list $pin]
    set seen {}
    while {[llength $pending]} {
        set sink [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set found [driver $sink]
        if {$found eq ""} {
            lappend sources [list undriven [pin_name $sink]]
            continue
        }
        lassign $found kind object
        if {$kind eq "port"} {
            lappend sources [list port [get_full_name $object] $object]
            if {$root eq ""} {
                set root "port [get_full_name $object]"
            }
            continue
        }
        set name [pin_name $object]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set cell [cell_of $object]
        if {[is_register $cell]} {
            lappend sources [list register [get_full_name $cell] $cell]
            if {$root eq ""} {
                set root $name
            }
            continue
        }
        set inputs [cell_inputs $cell]
        set select [cell_input $cell S]
        if {$select ne "" && [logic_value $select] in {0 1}} {
            set inputs [list [cell_input $cell A[logic_value $select]]]
        }
        set open {}
        foreach input $inputs {
            if {[logic_value $input] ni {0 1}} {
                lappend open $input
            }
        }
        if {[llength $open] == 0} {
            lappend sources [list constant $name]
            if {$root eq ""} {
                set root $name
            }
            continue
        }
        if {[llength $open] > 1 && $root eq ""} {
            set root $name
        }
        set pending [concat $pending $open]
    }
    if {$root eq ""} {
        set root [lindex [lindex $sources 0] 1]
    }
    return [list $root $sources]
}

# Clear pins and their roots
set clear_pins [all_registers -async_pins]
judge [expr {[llength $clear_pins] > 0}] "[llength $clear_pins] register clear and preset pins"
if {[llength $clear_pins] == 0} {
    finish
}

set root_pins {}
set root_sources {}
set register_root {}
set net_root {}
foreach pin $clear_pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $net_root $net]} {
        dict set net_root $net [clear_sources $pin]
    }
    lassign [dict get $net_root $net] root sources
    dict lappend root_pins $root $pin
    dict set root_sources $root $sources
    dict lappend register_root [get_full_name [cell_of $pin]] $root
}

# Released value of a register output: the value away from its clear
proc clear_value {cell output} {
    set value ""
    foreach pin [get_pins -of_objects $cell] {
        switch -- [lib_name $pin] {
            RESET_B { set value 0 }
            SET_B { set value 1 }
        }
    }
    if {$value eq ""} {
        return ""
    }
    if {[string match *_N $output]} {
        set value [expr {1 - $value}]
    }
    return $value
}

proc data_pin {cell} {
    foreach name {D} {
        set pin [cell_input $cell $name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

# A source register that an edge can only release
# The register and those that feed its data input under the same clear, up to four
# stages, are set to their released values; each data input must then be at its released
# value too. Since the group is cleared together, an edge then never takes the register
# back to its clear value.
proc release_only {cell} {
    set name [get_full_name $cell]
    if {![dict exists $::register_root $name]} {
        return 0
    }
    set clear [dict get $::register_root $name]
    set group [list $cell]
    for {set round 0} {$round < 4} {incr round} {
        set outputs {}
        foreach member $group {
            set q [cell_input $member Q]
            if {$q eq "" || [clear_value $member Q] eq ""} {
                return 0
            }
            lappend outputs [list $q [expr {1 - [clear_value $member Q]}]]
        }
        foreach output $outputs {
            set_case_analysis [lindex $output 1] [lindex $output 0]
        }
        set failing {}
        foreach member $group {
            set d [data_pin $member]
            set released [expr {1 - [clear_value $member Q]}]
            if {$d eq "" || [logic_value $d] ne $released} {
                lappend failing $member
            }
        }
        foreach output $outputs {
            unset_case_analysis [lindex $output 0]
        }
        if {[llength $failing] == 0} {
            return 1
        }
        set added 0
        foreach member $failing {
            set found [driver [data_pin $member]]
            if {$found eq "" || [lindex $found 0] ne "pin"} {
                return 0
            }
            set feeder [cell_of [lindex $found 1]]
            set feeder_name [get_full_name $feeder]
            if {![is_register $feeder] || ![dict exists $::register_root $feeder_name]
                || [dict get $::register_root $feeder_name] ne $clear} {
                return 0
            }
            if {$feeder ni $group} {
                lappend group $feeder
                set added 1
            }
        }
        if {!$added} {
            return 0
        }
    }
    return 0
}

# A source that asserts the clear at its own clear value
# With the source register's output at the value its clear gives it, the clear pin must be
# at its active level, low for RESET_B and SET_B. Otherwise an edge that releases the
# source could assert the clear.
proc asserts_at_clear_value {cell pin} {
    set q [cell_input $cell Q]
    if {$q eq "" || [clear_value $cell Q] eq ""} {
        return 0
    }
    set_case_analysis [clear_value $cell Q] $q
    set value [logic_value $pin]
    unset_case_analysis $q
    return [expr {$value eq "0"}]
}

# Ports that the constraints clock
proc clocked_port {port} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    foreach path $paths {
        set clock [get_property $path startpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Roots asserted at a clock edge
set edge_roots {}
set release_cache {}
puts ""
puts "clears (last driver before the sources, clear pins, sources):"
set tied_roots 0
set tied_pins 0
foreach root [lsort [dict keys $root_pins]] {
    set count [llength [dict get $root_pins $root]]
    set tied 1
    foreach source [dict get $root_sources $root] {
        if {[lindex $source 0] ne "constant"} {
            set tied 0
        }
    }
    if {$tied} {
        incr tied_roots
        incr tied_pins $count
        continue
    }
    set launches {}
    set kinds {}
    set listed {}
    foreach source [dict get $root_sources $root] {
        lassign $source kind name object
        if {[dict exists $listed "$kind $name"]} {
            continue
        }
        dict set listed "$kind $name" 1
        switch -- $kind {
            register {
                if {![dict exists $release_cache "$name $root"]} {
                    dict set release_cache "$name $root" [expr {[release_only $object]
                        && [asserts_at_clear_value $object [lindex [dict get $root_pins $root] 0]]}]
                }
                if {[dict get $release_cache "$name $root"]} {
                    lappend kinds "$name (released at edges, asserted by its clear)"
                } else {
                    lappend kinds "$name (asserted at a clock edge)"
                    foreach pin [get_pins -of_objects $object] {
                        if {[get_property $pin is_register_clock]} {
                            lappend launches $pin
                        }
                    }
                }
            }
            port {
                if {[clocked_port $object]} {
                    lappend kinds "port $name (input delay: asserted at a clock edge)"
                    lappend launches $object
                } else {
                    lappend kinds "port $name (asynchronous)"
                }
            }
            constant {
                lappend kinds "constant at $name"
            }
            default {
                lappend kinds "$kind $name"
                judge 0 "$root: a clear source that the trace cannot name: $kind $name"
            }
        }
    }
    puts "  $root: $count"
    foreach kind $kinds {
        puts "      $kind"
    }
    if {[llength $launches]} {
        dict set edge_roots $root [join $launches]
    }
}
puts "  $tied_pins clear pins on $tied_roots tie cells (registers without a clear)"
puts ""

# Paths from each edge-asserted clear into registers that it does not hold
set clear_pin_names {}
foreach pin $clear_pins {
    dict set clear_pin_names [get_full_name $pin] 1
}
set report [open $out/clear_paths.rpt w]
set worst_all ""
foreach root [lsort [dict keys $edge_roots]] {
    set launches [dict get $edge_roots $root]
    set pins [dict get $root_pins $root]
    set paths [find_timing_paths -from $launches -through $pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set checked 0
    set held 0
    set ends_at_clear 0
    set unused 0
    set worst ""
    set worst_end ""
    set failing 0
    foreach path $paths {
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        if {[get_property $end is_port]} {
            set end_pin ""
        } else {
            set end_pin [lib_name $end]
            if {[dict exists $clear_pin_names $end_name]} {
                incr ends_at_clear
                continue
            }
            set end_cell [cell_of $end]
            set end_cell_name [get_full_name $end_cell]
            if {[dict exists $register_root $end_cell_name]
                && [lsearch -exact [dict get $register_root $end_cell_name] $root] >= 0} {
                incr held
                continue
            }
            # A scan flop's data pin that the mode's scan enable leaves unused
            set enable [cell_input $end_cell SCE]
            if {$enable ne "" && (($end_pin eq "SCD" && [logic_value $enable] eq "0")
                                   || ($end_pin eq "D" && [logic_value $enable] eq "1"))} {
                incr unused
                continue
            }
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        incr checked
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end $end_name
        }
        puts $report [format "%8.3f  %s  from %s" $slack $end_name \
            [get_full_name [get_property $path startpoint]]]
    }
    puts "$root: [llength $paths] endpoints reached through its clear pins: $checked in registers or ports that it does not clear, $held held by it, $ends_at_clear clear pins, $unused scan inputs that the mode leaves unused"
    if {$checked} {
        judge [expr {$worst >= 0}] [format "%s: worst slack %.3f ns at %s, %d endpoints negative" \
            $root $worst $worst_end $failing]
        if {$failing} {
            report_checks -from $launches -through $pins -to [get_pins $worst_end] \
                -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout}
        }
    } else {
        puts "ok    $root: no timed path into a register that it does not clear"
        incr ::passes
    }
}
close $report
if {[dict size $edge_roots] == 0} {
    puts "ok    no clear is asserted at a clock edge: every clear source is an asynchronous port or a chain that edges only release"
    incr ::passes
}
puts "paths listed in $out/clear_paths.rpt"
finish
