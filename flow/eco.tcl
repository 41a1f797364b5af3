# Hold and electrical repair on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# Design in the flow's mode
# The flow's constraints time the functional and shift clocks side by side, so one pass
# finds the hold ends of both sign-off modes. Setup slack read so can be lower than in
# either mode, which only makes the setup guard below stricter.
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_corner fast
set setup_corner slow
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell $::env(ECO_DELAY_CELL)
set setup_room $::env(ECO_SETUP_ROOM)
set rounds $::env(ECO_HOLD_ROUNDS)
set buffer_cell $::env(ECO_BUFFER_CELL)
set electrical_corners [list $setup_corner $hold_corner]

# Via resistances of the kit's technology LEF
# The platform's technology gives each via a tenth of the kit's resistance, so an extraction
# here read wire resistance at a fifth of sign-off's (release 2.3: 0.17 times the total R of
# a net, and hold at the SRAM data pins 12 to 25 ps better than sign-off's). The cuts take
# the kit's values before every extraction.
proc kit_cut_resistances {} {
    set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set values {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        }
    }
    close $lef
    return $values
}

set cut_resistances [kit_cut_resistances]
if {[dict size $cut_resistances] < 7} {
    error "eco: the kit's technology LEF gave cut resistances for [dict keys $cut_resistances] only"
}

# Capacitance of each corner
# The kit's extraction rules are nominal. Sign-off takes maximum RC at the slow corner and
# minimum RC at the fast one as the nominal capacitance times 1.12 and 0.88, so the repair
# judges hold on the same terms. Read at nominal, hold at the SRAM data pins was 12 to 25 ps
# better here than at sign-off (release 2.3).
set corner_capacitance [dict create slow 1.12 fast 0.88]

proc scale_spef {from to factor} {
    set in [open $from]
    set out [open $to w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            lassign $line keyword net total
            set line "$keyword $net [expr {$total * $factor}]"
        } elseif {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\**} $line]} {
            set section ""
        } elseif {$section eq "cap" && [llength $line] >= 3} {
            set value [lindex $line end]
            set line "[lrange $line 0 end-1] [expr {$value * $factor}]"
        }
        puts $out $line
    }
    close $in
    close $out
}

# Parasitics
# ECO_SPEF gives sign-off's extraction as corner=file pairs. Without it the routed wires are
# extracted here with the kit's via resistances, and each corner reads its own capacitance.
proc read_parasitics {name} {
    if {[info exists ::env(ECO_SPEF)] && [string trim $::env(ECO_SPEF)] ne ""} {
        foreach pair $::env(ECO_SPEF) {
            lassign [split $pair =] corner file
            read_spef -corner $corner $file
        }
        return
    }
    dict for {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$name.spef
    dict for {corner factor} $::corner_capacitance {
        scale_spef $::env(OBJECTS_DIR)/$name.spef $::env(OBJECTS_DIR)/${name}_$corner.spef $factor
        read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
    }
}

# Timing queries
proc hold_ends {corner margin} {
    find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack
}

proc worst_setup {pin corner} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay max -corner $corner -to $pin -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

proc report_hold {corner margin} {
    set ends [hold_ends $corner $margin]
    puts "eco: [llength $ends] hold ends under $margin ns at the $corner corner"
    foreach end [lrange $ends 0 19] {
        puts [format "eco:   %8.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    return $ends
}

# The DEF, like the flow's final one, goes without routing obstructions.
proc write_results {} {
    write_db $::env(RESULTS_DIR)/6_1_eco.odb
    deleteRoutingObstructions
    write_def $::env(RESULTS_DIR)/6_1_eco.def
}

# Electrical limits
# Slew, capacitance and fanout violators of each corner, as pin -> {kind limit}. Pins of
# pads and blocks are left out: their limits are waived at sign-off by pin, and the board
# load on an output pad is no wire of ours.
proc electrical_violators {corners {net ""}} {
    set found [dict create]
    foreach corner $corners {
        set args [list -max_slew -max_capacitance -max_fanout -violators -corner $corner]
        if {$net ne ""} {
            lappend args -net $net
        }
        with_output_to_variable text { report_check_types {*}$args }
        set kind ""
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
                set kind $name
            } elseif {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin limit]} {
                if {![dict exists $found $pin]} {
                    dict set found $pin [list $kind $limit]
                }
            }
        }
    }
    set block [ord::get_db_block]
    dict for {pin check} $found {
        set slash [string last / $pin]
        if {$slash < 0} {
            dict unset found $pin
            continue
        }
        set master [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] getMaster]
        if {[$master isPad] || [$master isBlock]} {
            dict unset found $pin
        }
    }
    return $found
}

# Nets of the violating pins, as net -> fanout limit (0 where fanout is met)
proc electrical_nets {pins} {
    set nets [dict create]
    dict for {pin check} $pins {
        lassign $check kind limit
        set net [get_nets -of_objects [get_pins $pin]]
        set name [get_full_name $net]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
            puts "eco: net $name of $pin is dont_touch, special or a port's, left alone"
            continue
        }
        if {![dict exists $nets $name]} {
            dict set nets $name 0
        }
        if {$kind eq "fanout"} {
            dict set nets $name [expr {int($limit)}]
        }
    }
    return $nets
}

proc report_electrical {corners} {
    set pins [electrical_violators $corners]
    puts "eco: [dict size $pins] pins over a slew, capacitance or fanout limit at $corners"
    dict for {pin check} $pins {
        puts "eco:   $pin [lindex $check 0] at most [lindex $check 1]"
    }
    return $pins
}

proc net_driver {db_net} {
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Larger cells of the same function, smallest first
proc larger_cells {instance} {
    set db [ord::get_db]
    set master [$instance getMaster]
    set library_cell [lindex [get_lib_cells */[$master getName]] 0]
    set area [get_property $library_cell area]
    set cells {}
    foreach cell [sta::find_equiv_cells $library_cell] {
        set name [get_name $cell]
        if {[get_property $cell area] > $area && ![get_property $cell dont_use]
            && [$db findMaster $name] ne "NULL"} {
            lappend cells [list [get_property $cell area] $name]
        }
    }
    return [lmap cell [lsort -real -index 0 $cells] {lindex $cell 1}]
}

proc signal_nets {instance} {
    set nets {}
    foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Hold ends and electrical violators
read_parasitics 6_1_eco_before
report_worst_slack -min
report_worst_slack -max
set ends [report_hold $hold_corner $margin]
set electrical [report_electrical $electrical_corners]

# Copy cells near another copy
source [file join [file dirname [info script]] copy_buffers.tcl]
set regrouped $copy_buffers_changed
if {[llength $ends] == 0 && [dict size $electrical] == 0 && [llength $regrouped] == 0} {
    puts "eco: nothing to repair"
    write_results
    exit
}

# Room for the delay cells
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Delay cells
# Each round puts one delay cell in front of the ends of a net that miss hold by the margin,
# unless the setup slack at that end is below ECO_SETUP_ROOM. The new nets are timed without
# wire until they are routed.
set inserted {}
set touched {}
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        set ends [hold_ends $hold_corner $margin]
    }
    set loads [dict create]
    set seen {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[lsearch -exact $seen $name] >= 0} {
            continue
        }
        lappend seen $name
        if {[string first / $name] < 0} {
            puts "eco: $name is a port, left alone"
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
            puts "eco: the net of $name is dont_touch, left alone"
            continue
        }
        set setup [worst_setup $pin $setup_corner]
        if {$setup < $setup_room} {
            puts [format "eco: %s has %.3f ns of setup slack, left alone" $name $setup]
            continue
        }
        dict lappend loads [get_full_name $net] $pin
    }
    if {[dict size $loads] == 0} {
        break
    }
    dict for {net pins} $loads {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pins \
            -buffer_name eco_hold_delay -net_name eco_hold_delay]
        set instance [$block findInst [get_full_name $buffer]]
        lappend inserted $instance
        foreach iterm [$instance getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
        puts "eco: round $round, [get_full_name $buffer] before [join [lmap pin $pins {get_full_name $pin}] { }]"
    }
}
puts "eco: [llength $inserted] delay cells inserted"

# Electrical repair
# The driver of each violating net first takes the smallest larger cell of its function
# that clears the net's limits, with its wire as extracted. Failing that it keeps its cell
# and gets ECO_BUFFER_CELL after it, or one such buffer for each fanout limit's worth of
# loads.
set resized {}
set buffered {}
dict for {name fanout_limit} [electrical_nets $electrical] {
    set db_net [$block findNet $name]
    set driver [net_driver $db_net]
    if {$driver eq "NULL"} {
        puts "eco: net $name has no driver in the core, left alone"
        continue
    }
    set instance [$driver getInst]
    set original [[$instance getMaster] getName]
    set repaired 0
    if {$fanout_limit == 0} {
        foreach cell [larger_cells $instance] {
            replace_cell [get_cells [$instance getName]] $cell
            if {[dict size [electrical_violators $electrical_corners $name]] == 0} {
                set repaired 1
                break
            }
        }
    }
    if {$repaired} {
        lappend resized $instance
        lappend touched {*}[signal_nets $instance]
        puts "eco: [$instance getName] resized from $original to $cell for net $name"
        continue
    }
    if {[[$instance getMaster] getName] ne $original} {
        replace_cell [get_cells [$instance getName]] $original
    }
    lassign [$instance getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set groups {}
    if {$fanout_limit > 0} {
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [$iterm getName]]
            }
        }
        for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
            lappend groups [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        }
    }
    set buffers {}
    if {[llength $groups] == 0} {
        lappend buffers [insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
            -location $location -buffer_name eco_drive -net_name eco_drive]
    } else {
        foreach group $groups {
            lappend buffers [insert_buffer -buffer_cell $buffer_cell -load_pins $group \
                -buffer_name eco_fanout -net_name eco_fanout]
        }
    }
    lappend touched $db_net
    foreach buffer $buffers {
        set new [$block findInst [get_full_name $buffer]]
        lappend buffered $new
        lappend touched {*}[signal_nets $new]
        puts "eco: [get_full_name $buffer] ($buffer_cell) after [$driver getName] on net $name"
    }
}
puts "eco: [llength $resized] drivers resized, [llength $buffered] buffers inserted"
report_electrical $electrical_corners

# Legalisation of the new, resized and regrouped cells alone
# The new cells of a copy join its group first, so that they are placed in its region.
source [file join [file dirname [info script]] copy_buffers.tcl]
lappend regrouped {*}$copy_buffers_changed
foreach instance $regrouped {
    lappend touched {*}[signal_nets $instance]
}
set moved [lsort -unique [concat $inserted $resized $buffered $regrouped]]
set locked {}
foreach instance [$block getInsts] {
    if {[lsearch -exact $moved $instance] < 0 && [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# Routing of the touched nets
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_results

# Timing on the new wires
# Extracted here, since sign-off's parasitics predate the edit.
set ::env(ECO_SPEF) ""
read_parasitics 6_1_eco
report_worst_slack -min
report_worst_slack -max
report_hold $hold_corner $margin
report_electrical $electrical_corners
foreach instance $inserted {
    report_checks -path_delay min -corner $hold_corner -through [$instance getName]/X
}
