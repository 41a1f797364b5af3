# Scan chains of ijroc, stitched by location after global placement

source [file join [file dirname [info script]] scan_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_block $block
set ::scan_db $db
set ::scan_dbu [$block getDbUnitsPerMicron]
set phase_of [scan_phase_nets $block]
set test_mode [scan_core_net $block test_mode]
set link_clock [[scan_core_net $block link_clk] getName]
set chain_count 16
set groups {0 1 2 3}
array unset ::scan_clock_of_net

# Scan flip-flops by group
array unset ::scan_x
array unset ::scan_y
array unset ::scan_group
array unset ::scan_inst
array unset ::scan_domain
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set group [scan_clock_group $inst $phase_of]
    if {$group ni $groups} {
        error "scan: the clock of $name comes from no group clock mux"
    }
    set box [$inst getBBox]
    set ::scan_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    set ::scan_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set ::scan_group($name) $group
    set ::scan_domain($name) [scan_clock_domain $inst $phase_of]
    set ::scan_inst($name) $inst
    lappend registers $name
}

# Units
# A register whose Q feeds only the D pin of another register of its group is followed by
# that register in the chain, so the stages of every synchronizer stay together and in
# order. No chain then ends on a synchronizer's first stage, and no first stage feeds
# anything but the next stage.
array unset follower
array unset leader
foreach name $registers {
    set net [[$::scan_inst($name) findITerm Q] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists ::scan_group($load)]
                && $::scan_group($load) == $::scan_group($name) && $load ne $name} {
            set follower($name) $load
            set leader($load) $name
        }
    }
}

array unset ::scan_unit
array unset unit_of
set units {}
proc scan_add_unit {head} {
    upvar follower follower unit_of unit_of units units
    set members [list $head]
    set unit_of($head) [llength $units]
    set name $head
    while {[info exists follower($name)] && ![info exists unit_of($follower($name))]} {
        set name $follower($name)
        set unit_of($name) [llength $units]
        lappend members $name
    }
    set ::scan_unit([llength $units]) $members
    lappend units [llength $units]
}
foreach name $registers {
    if {![info exists leader($name)]} {
        scan_add_unit $name
    }
}
foreach name $registers {
    if {![info exists unit_of($name)]} {
        scan_add_unit $name
    }
}

proc scan_entry {unit} {
    set name [lindex $::scan_unit($unit) 0]
    list $::scan_x($name) $::scan_y($name)
}

proc scan_exit {unit} {
    set name [lindex $::scan_unit($unit) end]
    list $::scan_x($name) $::scan_y($name)
}

proc scan_distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    expr {hypot(double($x1 - $x2), double($y1 - $y2))}
}

# Nearest-neighbour order of units from a start point
# Units are binned by their entry on a 40 um grid, and rings of bins are searched outwards
# until no closer unit can lie further out.
proc scan_tour {units start} {
    set bin [expr {40 * $::scan_dbu}]
    array set bins {}
    foreach unit $units {
        lassign [scan_entry $unit] x y
        lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $unit
    }
    set max_ring [expr {int(3000 * $::scan_dbu / $bin) + 2}]
    set point $start
    set tour {}
    set left [llength $units]
    while {$left} {
        lassign $point x y
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set best ""
        set best_distance 1e30
        for {set ring 0} {$ring <= $max_ring} {incr ring} {
            if {$best ne "" && ($ring - 1) * $bin > $best_distance} {
                break
            }
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                if {abs($i - $column) == $ring} {
                    set rows {}
                    for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                        lappend rows $j
                    }
                } else {
                    set rows [list [expr {$row - $ring}] [expr {$row + $ring}]]
                }
                foreach j $rows {
                    if {![info exists bins($i,$j)]} {
                        continue
                    }
                    foreach unit $bins($i,$j) {
                        set distance [scan_distance $point [scan_entry $unit]]
                        if {$distance < $best_distance} {
                            set best $unit
                            set best_distance $distance
                            set best_bin $i,$j
                        }
                    }
                }
            }
        }
        set members $bins($best_bin)
        set index [lsearch -exact $members $best]
        set bins($best_bin) [lreplace $members $index $index]
        if {![llength $bins($best_bin)]} {
            unset bins($best_bin)
        }
        lappend tour $best
        set point [scan_exit $best]
        incr left -1
    }
    return $tour
}

proc scan_size {unit} {
    llength $::scan_unit($unit)
}

# Cut of a unit order into pieces of exact lengths
# A unit that does not fit the room left in a piece waits for the next piece, and the next
# units that fit fill the room.
proc scan_cut {order lengths} {
    set pieces {}
    foreach length $lengths {
        set piece {}
        set room $length
        while {$room > 0} {
            set index -1
            for {set i 0} {$i < [llength $order]} {incr i} {
                if {[scan_size [lindex $order $i]] <= $room} {
                    set index $i
                    break
                }
            }
            if {$index < 0} {
                error "scan: no unit fits the $room places left in a chain"
            }
            set unit [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend piece $unit
            incr room -[scan_size $unit]
        }
        lappend pieces $piece
    }
    if {[llength $order]} {
        error "scan: [llength $order] units left after cutting the chains"
    }
    return $pieces
}

# Chain lengths
# Chain c belongs to group c/4. The flip-flops are shared out so that every chain is within
# one of the others.
set total [llength $registers]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
foreach group $groups {
    set pool($group) {}
    set target($group) 0
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        incr target($group) $length($chain)
    }
}
foreach unit $units {
    lappend pool($::scan_group([lindex $::scan_unit($unit) 0])) $unit
}

# Loans between neighbouring groups
# Where a group has more flip-flops than its chains take, the surplus runs through one
# chain of the neighbouring group, entering and leaving through lockup latches. Loans pass
# only between neighbours, so every crossing is forward by one group or backward.
set loans {}
set carried 0
foreach group {0 1 2} {
    set count 0
    foreach unit $pool($group) {
        incr count [scan_size $unit]
    }
    set carried [expr {$carried + $count - $target($group)}]
    if {$carried > 0} {
        lappend loans $group [expr {$group + 1}] $carried
    } elseif {$carried < 0} {
        lappend loans [expr {$group + 1}] $group [expr {-$carried}]
    }
}

foreach {lender borrower amount} $loans {
    # Borrower's registers, every eighth, as targets
    set targets {}
    set index 0
    foreach unit $pool($borrower) {
        if {[incr index] % 8 == 0} {
            lappend targets [scan_entry $unit]
        }
    }
    set ranked {}
    foreach unit $pool($lender) {
        set nearest 1e30
        set entry [scan_entry $unit]
        foreach point $targets {
            set nearest [expr {min($nearest, [scan_distance $entry $point])}]
        }
        lappend ranked [list $unit $nearest]
    }
    set lent {}
    set room $amount
    foreach item [lsort -real -index 1 $ranked] {
        set unit [lindex $item 0]
        if {$room > 0 && [scan_size $unit] <= $room} {
            lappend lent $unit
            incr room -[scan_size $unit]
        }
    }
    if {$room} {
        error "scan: group $lender cannot lend $amount flip-flops to group $borrower"
    }
    foreach unit $lent {
        set index [lsearch -exact $pool($lender) $unit]
        set pool($lender) [lreplace $pool($lender) $index $index]
    }
    set first [lindex [lsort -real -index 1 $ranked] 0 0]
    lappend segments($borrower) [scan_tour $lent [scan_entry $first]]
    puts "scan: group $lender lends $amount flip-flops to a chain of group $borrower"
}

# Chains of each group
# Each group's units are ordered from its scan input pads, cut into four chains, and the
# borrowed segments go into the chain that passes nearest, where they add least wire.
foreach group $groups {
    set pads {}
    set x 0
    set y 0
    for {set bit 0} {$bit < 4} {incr bit} {
        set pad [[[$block findBTerm "sensor${group}_data\[$bit\]"] getNet] getITerms]
        set box [[[lindex $pad 0] getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 8}]
        incr y [expr {([$box yMin] + [$box yMax]) / 8}]
    }
    set order [scan_tour $pool($group) [list $x $y]]
    set chains [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    set lengths {}
    foreach chain $chains {
        lappend lengths $length($chain)
    }
    set borrowed_total 0
    if {[info exists segments($group)]} {
        foreach segment $segments($group) {
            foreach unit $segment {
                incr borrowed_total [scan_size $unit]
            }
        }
    }
    set first_lengths [lreplace $lengths end end [expr {[lindex $lengths end] - $borrowed_total}]]
    set pieces [scan_cut $order $first_lengths]

    set homes {}
    if {[info exists segments($group)]} {
        foreach segment $segments($group) {
            set entry [scan_entry [lindex $segment 0]]
            set best 0
            set best_distance 1e30
            for {set piece 0} {$piece < 4} {incr piece} {
                foreach unit [lindex $pieces $piece] {
                    set distance [scan_distance $entry [scan_exit $unit]]
                    if {$distance < $best_distance} {
                        set best $piece
                        set best_distance $distance
                    }
                }
            }
            lappend homes $best
            set borrowed 0
            foreach unit $segment {
                incr borrowed [scan_size $unit]
            }
            lset lengths $best [expr {[lindex $lengths $best] - $borrowed}]
        }
        set pieces [scan_cut $order $lengths]
    }

    foreach chain $chains piece $pieces {
        set chain_units($chain) $piece
    }
    if {![info exists segments($group)]} {
        continue
    }
    foreach segment $segments($group) home $homes {
        set chain [lindex $chains $home]
        set piece $chain_units($chain)
        set best 0
        set best_cost 1e30
        for {set i 0} {$i < [llength $piece] - 1} {incr i} {
            set before [scan_exit [lindex $piece $i]]
            set after [scan_entry [lindex $piece [expr {$i + 1}]]]
            set cost [expr {[scan_distance $before [scan_entry [lindex $segment 0]]]
                + [scan_distance [scan_exit [lindex $segment end]] $after]
                - [scan_distance $before $after]}]
            if {$cost < $best_cost} {
                set best $i
                set best_cost $cost
            }
        }
        set chain_units($chain) [linsert $piece [expr {$best + 1}] {*}$segment]
    }
}

# Chain heads
# Each chain starts at a link_clk register of its group, the one nearest its scan input
# pad. In functional mode the input pad is timed against link_clk, and a core_clk register
# there would face the pad's 11 ns input delay within the 8.695 ns crossing bound.
foreach group $groups {
    set heads {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        set pad [lindex [[[$block findBTerm "sensor${group}_data\[[expr {$chain % 4}]\]"] getNet] getITerms] 0]
        set box [[$pad getInst] getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best ""
        set best_distance 1e30
        foreach other {0 1 2 3} {
            set other_chain [expr {4 * $group + $other}]
            foreach unit $chain_units($other_chain) {
                set name [lindex $::scan_unit($unit) 0]
                if {[scan_size $unit] != 1 || $::scan_group($name) != $group
                        || $::scan_domain($name) ne $link_clock || $unit in $heads} {
                    continue
                }
                set distance [scan_distance $point [scan_entry $unit]]
                if {$distance < $best_distance} {
                    set best $unit
                    set best_distance $distance
                    set best_chain $other_chain
                }
            }
        }
        if {$best eq ""} {
            error "scan: group $group has no link_clk register left to head chain $chain"
        }
        lappend heads $best

        # Swap with a single register of this chain, then move to the front
        set units_here $chain_units($chain)
        set swap -1
        for {set i 0} {$i < [llength $units_here]} {incr i} {
            if {[scan_size [lindex $units_here $i]] == 1} {
                set swap $i
                break
            }
        }
        set displaced [lindex $units_here $swap]
        if {$displaced eq $best} {
            set chain_units($chain) [linsert [lreplace $units_here $swap $swap] 0 $best]
            continue
        }
        set position [lsearch -exact $chain_units($best_chain) $best]
        lset chain_units($best_chain) $position $displaced
        set units_here $chain_units($chain)
        set swap [lsearch -exact $units_here $displaced]
        set chain_units($chain) [linsert [lreplace $units_here $swap $swap] 0 $best]
    }
}

# Stitching
# SCD of each flip-flop takes the Q of the one before it. Chain c starts at the core side of
# sensor(c/4)_data[c%4].
proc scan_new_net {name} {
    set net [odb::dbNet_create $::scan_block $name]
    if {$net eq "NULL"} {
        error "scan: net $name exists already"
    }
    return $net
}

proc scan_place_at {inst name} {
    $inst setLocation [expr {$::scan_x($name) - 2000}] [expr {$::scan_y($name) - 2000}]
    $inst setPlacementStatus PLACED
}

proc scan_q_net {name} {
    set pin [$::scan_inst($name) findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [scan_new_net ${name}_scan_q]
    }
    return [$pin getNet]
}

# Lockup latch after a register
# A forward crossing uses a latch open while the sender's clock is low, so the receiver, a
# quarter period later, still takes the old bit. A backward crossing uses a latch open
# while the sender's clock is high. A forward crossing of two or three quarters would let
# the new bit through before the receiver's edge and is refused.
proc scan_lockup {chain index sender receiver_group} {
    set sender_group $::scan_group($sender)
    if {$receiver_group == $sender_group + 1} {
        set master sg13g2_dllrq_1
        set gate GATE_N
        set polarity low
    } elseif {$receiver_group < $sender_group} {
        set master sg13g2_dlhrq_1
        set gate GATE
        set polarity high
    } else {
        error "scan: chain $chain would cross from group $sender_group to $receiver_group"
    }
    set name scan_chain${chain}_lockup$index
    set latch [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] $name]
    set tie [odb::dbInst_create $::scan_block [$::scan_db findMaster sg13g2_tiehi] ${name}_tie]
    [$latch findITerm D] connect [scan_q_net $sender]
    [$latch findITerm $gate] connect [[$::scan_inst($sender) findITerm CLK] getNet]
    set reset [scan_new_net ${name}_reset_n]
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm RESET_B] connect $reset
    set output [scan_new_net ${name}_q]
    [$latch findITerm Q] connect $output
    foreach inst [list $latch $tie] {
        scan_place_at $inst $sender
        $inst setDoNotTouch 1
    }
    return [list $output $name $polarity]
}

set report_lines {}
set crossing_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / 4}]
    set input_port "sensor${group}_data\[[expr {$chain % 4}]\]"
    set output_port "out_data\[$chain\]"
    set net [scan_core_net $block $input_port]
    set previous ""
    set crossings {}
    set cells {}
    set count 0
    foreach unit $chain_units($chain) {
        foreach name $::scan_unit($unit) {
            if {$previous ne "" && $::scan_group($name) != $::scan_group($previous)} {
                lassign [scan_lockup $chain [expr {[llength $crossings] + 1}] $previous \
                    $::scan_group($name)] net latch polarity
                lappend crossings "$::scan_group($previous)>$::scan_group($name)/$polarity/$latch"
                lappend cells "latch $polarity $latch"
            }
            [$::scan_inst($name) findITerm SCD] connect $net
            set net [scan_q_net $name]
            set previous $name
            lappend cells "flop $::scan_group($name) $name"
            incr count
        }
    }
    if {$::scan_group($previous) != $group} {
        error "scan: chain $chain ends in group $::scan_group($previous)"
    }

    # Output mux
    # In test mode out_data[c] takes the chain's last Q; the functional path stays on A0.
    set pad_net [scan_core_net $block $output_port]
    set pad_pin ""
    foreach iterm [$pad_net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            set pad_pin $iterm
        }
    }
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] scan_output_mux$chain]
    $pad_pin disconnect
    [$mux findITerm A0] connect $pad_net
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_mode
    set mux_output [scan_new_net scan_output$chain]
    [$mux findITerm X] connect $mux_output
    $pad_pin connect $mux_output
    set driver [$pad_net getFirstOutput]
    set box [[$driver getInst] getBBox]
    $mux setLocation [$box xMin] [$box yMin]
    $mux setPlacementStatus PLACED
    $mux setDoNotTouch 1

    incr crossing_count [llength $crossings]
    lappend report_lines [join [concat [list chain $chain group $group length $count input $input_port \
        output $output_port crossings [llength $crossings]] $crossings]]
    foreach cell $cells {
        lappend report_lines "  $cell"
    }
    puts "scan: chain $chain, group $group, $count flip-flops, crossings [expr {[llength $crossings] ? [join $crossings { }] : {none}}]"
}

# Chain report
set report_file $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $report_file w]
puts $channel "# Scan chains of ijroc in shift order, from the scan input to the output mux"
puts $channel [join $report_lines \n]
close $channel
puts "scan: $total flip-flops in $chain_count chains, $crossing_count lockup latches, report $report_file"

# Supplies of the new cells
# The latches, their tie cells and the output muxes came after the grid's global
# connection, so their supply pins are joined here.
global_connect
