# Hold repair on the routed design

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

# Parasitics
# ECO_SPEF gives sign-off's extraction as corner=file pairs. Without it the routed wires are
# extracted here, which read hold about 12 ps better than sign-off on this design.
proc read_parasitics {name} {
    if {[info exists ::env(ECO_SPEF)] && [string trim $::env(ECO_SPEF)] ne ""} {
        foreach pair $::env(ECO_SPEF) {
            lassign [split $pair =] corner file
            read_spef -corner $corner $file
        }
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$name.spef
    read_spef $::env(OBJECTS_DIR)/$name.spef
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

# Hold ends
read_parasitics 6_1_eco_before
report_worst_slack -min
report_worst_slack -max
set ends [report_hold $hold_corner $margin]
if {[llength $ends] == 0} {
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

# Legalisation of the new cells alone
set locked {}
foreach instance [$block getInsts] {
    if {[lsearch -exact $inserted $instance] < 0 && [$instance getPlacementStatus] eq "PLACED"} {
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
foreach instance $inserted {
    report_checks -path_delay min -corner $hold_corner -through [$instance getName]/X
}
