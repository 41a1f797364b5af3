# Release 1.1 on the routed database of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl

load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)

# Patch commands
# netlist_patch.py writes the new cones as calls of these. A boundary pin or a port of the
# new netlist is looked up by name in the database, whose registers, macros and pads keep
# the synthesized names.
set new_insts {}
set new_nets {}
set touched {}
set freed {}

proc patch_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    dict set ::new_nets $name $net
}

proc patch_gate {name master origin} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master for $origin"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    lappend ::new_insts $inst
}

proc pin_net {target} {
    set slash [string last / $target]
    set inst_name [string range $target 0 [expr {$slash - 1}]]
    set pin [string range $target [expr {$slash + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_function_open_[llength $::touched]"]
        $iterm connect $net
    }
    return $net
}

proc target_net {kind target} {
    switch $kind {
        new {
            return [dict get $::new_nets $target]
        }
        pin {
            return [pin_net $target]
        }
        port {
            set bterm [$::block findBTerm $target]
            if {$bterm eq "NULL"} {
                error "eco: no port $target"
            }
            return [$bterm getNet]
        }
    }
    error "eco: unknown endpoint kind $kind"
}

proc patch_connect {name pin kind target} {
    set inst [$::block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [[$inst getMaster] getName]"
    }
    set net [target_net $kind $target]
    $iterm connect $net
    lappend ::touched [$net getName]
}

set patched_pins {}

proc report_patched {title} {
    foreach pin $::patched_pins {
        set worst 1e30
        foreach end [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        puts [format "eco: %s setup slack %7.3f ns at %s" $title $worst $pin]
    }
}

proc patch_register {name pin kind target} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [target_net $kind $target]
    $iterm connect $net
    lappend ::touched [$net getName]
    if {$old ne "NULL"} {
        lappend ::freed $old
        lappend ::touched [$old getName]
    }
    lappend ::patched_pins "$name/$pin"
    puts "eco: $name/$pin from [$old getName] to [$net getName]"
}

# Room for the new cells
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# New cones
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
source $patch_file
puts "eco: [llength $new_insts] cells and [dict size $new_nets] nets added for $patch_inputs register inputs"

# Dead gates of the old cones
# A gate whose outputs drive nothing any more is removed, and its inputs are looked at in
# turn. Registers, macros, pads and dont_touch cells stay.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set pending $freed
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $removed $net] >= 0 || [net_loads $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isSequential] || [$driver isDoNotTouch]} {
        continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [net_loads $other] > 0} {
            set busy 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$busy} {
        continue
    }
    puts "eco: removed [$driver getName] ([$master getName])"
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed $net
        odb::dbNet_destroy $net
    }
    foreach other $inputs {
        lappend pending $other
        lappend touched [$other getName]
    }
}
if {![info exists removed_cells]} {
    set removed_cells {}
}
puts "eco: [llength $removed_cells] cells removed"
set report [open $::env(REPORTS_DIR)/6_0_function_eco_removed.txt w]
puts $report [join [lsort $removed_cells] \n]
close $report

# Places of the new cells
# Each new cell starts at the mean place of the placed cells that it shares a net with,
# taking the new cells placed so far in a later pass, and the detailed placer then
# legalizes the new cells alone.
proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_insts
for {set pass 1} {$pass <= 10 && [llength $unplaced] > 0} {incr pass} {
    set left {}
    set places {}
    foreach inst $unplaced {
        set place [mean_place $inst]
        if {$place eq {}} {
            lappend left $inst
        } else {
            lappend places $inst $place
        }
    }
    foreach {inst place} $places {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    error "eco: [llength $unplaced] new cells share no net with a placed cell"
}

# A cell placed in the first passes sits on the start cells that it reads, far from the new
# cells that read it. Moving every new cell to the mean place of all its neighbours, new
# ones included, a few times over draws each cone together between its ends.
for {set round 1} {$round <= 20} {incr round} {
    set places {}
    foreach inst $new_insts {
        lappend places $inst [mean_place $inst]
    }
    foreach {inst place} $places {
        $inst setLocation {*}$place
    }
}

# Start cells stay where they are and keep their masters
set held {}
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
detailed_placement

# Setup of the new cones
# The copied gates carry the sizes that synthesis gave them for its own placement, and some
# now drive wires of several hundred microns. With every start cell held, the repair can
# only size the new gates and buffer the nets that they drive or read.
estimate_parasitics -placement
report_patched placed
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
detailed_placement

foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $released {
    $inst setDoNotTouch 0
}

# Nets of the new cells, those of the patch and those of the repair
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
puts "eco: $added cells added with the setup repair"
report_patched repaired

# Routing of the touched nets
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_function_eco.rpt
write_db $::env(RESULTS_DIR)/6_0_function_grt.odb
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_function_eco_drc.rpt -droute_end_iter 64 -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

# Antennas of the new wires
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_function_eco_antennas_$round.log]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas -iterations 3
    detailed_route {*}$route_args
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
puts "eco: done, $added cells added, [llength $removed_cells] removed"
