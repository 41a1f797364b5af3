# Spare cells for metal-only changes

# We add the spares after global placement, so that detailed placement, the clock tree,
# repair, routing and fill all see them. Each cluster holds the same mix, and one pair of
# tie cells holds all of its inputs. Every spare flip-flop is held in reset with its clock
# low, so it keeps a known 0 and never toggles. Gates and tie cells are dont_touch. The
# flip-flops stay free, because a dont_touch flip-flop stops the clock tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Legal places
# Global placement leaves some cells on blockages and macros, which detailed placement then
# moves by up to a few hundred um, so the clusters are chosen from legal places.
detailed_placement

# Mix of one cluster
# Each entry is the cell, how many, and the level of each input.
set spare_mix {
    {sg13g2_sdfrbpq_1 3 {D low SCD low SCE low CLK low RESET_B low}}
    {sg13g2_mux2_1 1 {A0 low A1 low S low}}
    {sg13g2_xor2_1 1 {A low B low}}
    {sg13g2_xnor2_1 1 {A high B high}}
    {sg13g2_a21o_1 2 {A1 high A2 high B1 high}}
    {sg13g2_o21ai_1 1 {A1 high A2 high B1 high}}
    {sg13g2_nand2_1 2 {A high B high}}
    {sg13g2_nor2_1 2 {A high B high}}
    {sg13g2_inv_1 3 {A high}}
    {sg13g2_buf_4 1 {A high}}
}
set tie_cell(low) sg13g2_tielo
set tie_pin(low) L_LO
set tie_cell(high) sg13g2_tiehi
set tie_pin(high) L_HI

# Clusters and units
# 28 clusters are shared out over the units in proportion to their cells, by largest
# remainder, so a small unit may get none. Of the other 8, up to five go beside the SRAMs'
# control pins and the rest where the logic lies farthest from the clusters before them. 36 clusters of 17 spares
# make about 1% of release 2.0's 56,682 cells.
set shared_count 28
set cluster_count 36
set units {
    lane0 {^u_core\.g_lane\[0\]\.u_lane\.}
    lane1 {^u_core\.g_lane\[1\]\.u_lane\.}
    lane2 {^u_core\.g_lane\[2\]\.u_lane\.}
    lane3 {^u_core\.g_lane\[3\]\.u_lane\.}
    bank0 {^u_core\.g_lane\[0\]\.u_bank_controller\.}
    bank1 {^u_core\.g_lane\[1\]\.u_bank_controller\.}
    bank2 {^u_core\.g_lane\[2\]\.u_bank_controller\.}
    bank3 {^u_core\.g_lane\[3\]\.u_bank_controller\.}
    frame_table {^u_core\.u_frame_table\.}
    output {^u_core\.u_output_(framer|link)\.}
    control {^u_core\.u_(config_registers|spi_slave|bist_controller|clock_reset)\.}
    other {}
}

# Logic cells
# Every placed standard cell counts for the distance to a cluster; pads, macros, fill and
# tie cells do not. Cells of no unit (the core's own logic, the pads' buffers) form the unit
# other.
set logic_x {}
set logic_y {}
set logic_inst {}
foreach {unit pattern} $units {
    set unit_x($unit) {}
    set unit_y($unit) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend logic_x $x
    lappend logic_y $y
    lappend logic_inst $inst
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $units {
        if {$pattern eq "" || [regexp $pattern $name]} {
            lappend unit_x($unit) $x
            lappend unit_y($unit) $y
            lappend unit_inst($unit) $inst
            break
        }
    }
}

set unit_total 0
foreach {unit pattern} $units {
    set size($unit) [llength $unit_x($unit)]
    if {!$size($unit)} {
        error "spare cells: no cells in unit $unit"
    }
    incr unit_total $size($unit)
}
set assigned 0
set remainders {}
foreach {unit pattern} $units {
    set share [expr {double($size($unit)) * $shared_count / $unit_total}]
    set clusters($unit) [expr {int($share)}]
    incr assigned $clusters($unit)
    lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$assigned >= $shared_count} {
        break
    }
    incr clusters([lindex $entry 0])
    incr assigned
}

# Cluster centres
# k-means over each unit's cells, started from the cell nearest the unit's centre and then
# each cell farthest from the centres so far. A centre is moved onto its nearest cell, whose
# legal place is never on a macro, its halo or a blockage.
proc nearest_index {x y xs ys} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach px $xs py $ys {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return $best
}

proc unit_centres {xs ys k} {
    set n [llength $xs]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $n}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / $n}]
    set first [nearest_index $mean_x $mean_y $xs $ys]
    set cx [list [lindex $xs $first]]
    set cy [list [lindex $ys $first]]
    set gap {}
    foreach x $xs y $ys {
        lappend gap [expr {abs($x - [lindex $cx 0]) + abs($y - [lindex $cy 0])}]
    }
    while {[llength $cx] < $k} {
        set far 0
        set far_gap -1.0
        set index 0
        foreach value $gap {
            if {$value > $far_gap} {
                set far_gap $value
                set far $index
            }
            incr index
        }
        set nx [lindex $xs $far]
        set ny [lindex $ys $far]
        lappend cx $nx
        lappend cy $ny
        set updated {}
        foreach x $xs y $ys value $gap {
            lappend updated [expr {min($value, abs($x - $nx) + abs($y - $ny))}]
        }
        set gap $updated
    }

    for {set round 0} {$round < 30} {incr round} {
        for {set c 0} {$c < $k} {incr c} {
            set sum_x($c) 0.0
            set sum_y($c) 0.0
            set members($c) 0
        }
        foreach x $xs y $ys {
            set c [nearest_index $x $y $cx $cy]
            set sum_x($c) [expr {$sum_x($c) + $x}]
            set sum_y($c) [expr {$sum_y($c) + $y}]
            incr members($c)
        }
        set moved 0.0
        set new_x {}
        set new_y {}
        for {set c 0} {$c < $k} {incr c} {
            if {$members($c)} {
                lappend new_x [expr {$sum_x($c) / $members($c)}]
                lappend new_y [expr {$sum_y($c) / $members($c)}]
            } else {
                lappend new_x [lindex $cx $c]
                lappend new_y [lindex $cy $c]
            }
            set moved [expr {max($moved, abs([lindex $new_x end] - [lindex $cx $c]) \
                + abs([lindex $new_y end] - [lindex $cy $c]))}]
        }
        set cx $new_x
        set cy $new_y
        if {$moved < 1.0} {
            break
        }
    }

    set centres {}
    foreach x $cx y $cy {
        set index [nearest_index $x $y $xs $ys]
        lappend centres [list $index [lindex $xs $index] [lindex $ys $index]]
    }
    return $centres
}

# A cluster joins the placement group of the region it starts in, since detailed placement
# would otherwise push it out of that region.
proc region_group {block x y} {
    set dbu [$block getDbUnitsPerMicron]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]
                && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
                foreach group [$block getGroups] {
                    if {[$group getRegion] eq $region} {
                        return $group
                    }
                }
            }
        }
    }
    return NULL
}

set centres {}
foreach {unit pattern} $units {
    if {!$clusters($unit)} {
        puts [format "spare cells: %-12s %6d cells, no cluster" $unit $size($unit)]
        continue
    }
    foreach centre [unit_centres $unit_x($unit) $unit_y($unit) $clusters($unit)] {
        lassign $centre index x y
        lappend centres [list $unit $x $y [region_group $block $x $y]]
    }
    puts [format "spare cells: %-12s %6d cells, %d clusters" $unit $size($unit) $clusters($unit)]
}

# SRAM control pins
# Repair after the clock tree moves the cells that drive an SRAM's single control pins (its
# enables) beside the pins, into the channel between the two SRAMs of a pair, where
# placement left no logic. So centres first go onto such pins, pins within 150 um forming a
# group, the group farthest from every centre first, up to five. Detailed placement moves the
# spares off the SRAM's halo onto the nearest free rows of the channel.
set pin_x {}
set pin_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match {*\[*} $pin]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pin_x [expr {double($x) / $dbu}]
            lappend pin_y [expr {double($y) / $dbu}]
        }
    }
}
set pin_groups 5
set served {}
foreach x $pin_x {
    lappend served 0
}
while {[llength $centres] < $cluster_count && $pin_groups > 0 && [lsearch $served 0] >= 0} {
    set far -1
    set far_gap -1.0
    set index 0
    foreach px $pin_x py $pin_y done $served {
        if {!$done} {
            set nearest 1e30
            foreach centre $centres {
                lassign $centre unit cx cy
                set nearest [expr {min($nearest, abs($px - $cx) + abs($py - $cy))}]
            }
            if {$nearest > $far_gap} {
                set far_gap $nearest
                set far $index
            }
        }
        incr index
    }
    set fx [lindex $pin_x $far]
    set fy [lindex $pin_y $far]
    lappend centres [list farthest $fx $fy [region_group $block $fx $fy]]
    puts [format "spare cells: SRAM control pins %.0f um from a cluster at (%.1f, %.1f)" $far_gap $fx $fy]
    set updated {}
    foreach px $pin_x py $pin_y done $served {
        lappend updated [expr {$done || abs($px - $fx) + abs($py - $fy) < 150.0}]
    }
    set served $updated
    incr pin_groups -1
}

# Farthest logic
# Each further centre goes to the cell nearest the mean of the logic within 150 um of the
# cell that lies farthest from every centre so far.
set gap {}
foreach x $logic_x y $logic_y {
    set nearest 1e30
    foreach centre $centres {
        lassign $centre unit cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend gap $nearest
}
while {[llength $centres] < $cluster_count} {
    set far 0
    set far_gap -1.0
    set index 0
    foreach value $gap {
        if {$value > $far_gap} {
            set far_gap $value
            set far $index
        }
        incr index
    }
    set fx [lindex $logic_x $far]
    set fy [lindex $logic_y $far]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach x $logic_x y $logic_y {
        if {abs($x - $fx) + abs($y - $fy) < 150.0} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set index [nearest_index [expr {$sum_x / $count}] [expr {$sum_y / $count}] $logic_x $logic_y]
    set x [lindex $logic_x $index]
    set y [lindex $logic_y $index]
    lappend centres [list farthest $x $y [region_group $block $x $y]]
    puts [format "spare cells: farthest logic %.0f um from a cluster at (%.1f, %.1f)" $far_gap $fx $fy]
    set updated {}
    foreach px $logic_x py $logic_y value $gap {
        lappend updated [expr {min($value, abs($px - $x) + abs($py - $y))}]
    }
    set gap $updated
}

# Spares
# The cells of a cluster start on its centre, and detailed placement spreads them over the
# nearest free sites.
proc spare_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc spare_inst {block db master_name name x y} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {$::spare_group ne "NULL"} {
        $::spare_group addInst $inst
    }
    return $inst
}

set spare_total 0
set tie_total 0
set cluster 0
set held {}
set held_nets {}
foreach centre $centres {
    lassign $centre unit x y group
    set x0 [expr {$x * $dbu}]
    set y0 [expr {$y * $dbu}]
    set prefix spare_c[format %02d $cluster]
    set ::spare_group $group
    set pins(low) {}
    set pins(high) {}

    foreach entry $spare_mix {
        lassign $entry master_name count levels
        set kind [regsub {^sg13g2_} $master_name {}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [spare_inst $block $db $master_name ${prefix}_${kind}_$copy $x0 $y0]
            if {![string match sg13g2_sdf* $master_name]} {
                lappend held $inst
            }
            foreach {pin level} $levels {
                lappend pins($level) [$inst findITerm $pin]
            }
            incr spare_total
        }
    }

    foreach level {low high} {
        set inst [spare_inst $block $db $tie_cell($level) ${prefix}_tie$level $x0 $y0]
        set net [spare_net $block ${prefix}_$level]
        [$inst findITerm $tie_pin($level)] connect $net
        foreach iterm $pins($level) {
            $iterm connect $net
        }
        lappend held $inst
        lappend held_nets $net
        incr tie_total
    }
    set cluster_x($cluster) $x
    set cluster_y($cluster) $y
    set group_name [expr {$group eq "NULL" ? "no group" : [$group getName]}]
    puts [format "spare cells: cluster %2d of %-12s at (%.1f, %.1f), %s" $cluster $unit $x $y $group_name]
    incr cluster
}
global_connect

# Held by repair
# dont_touch goes on once every pin is connected, since a held cell's pins can't be.
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# Reach
# The largest distance, along the axes, from a logic cell to the nearest cluster.
set cx {}
set cy {}
for {set c 0} {$c < $cluster} {incr c} {
    lappend cx $cluster_x($c)
    lappend cy $cluster_y($c)
}
set reach 0.0
foreach x $logic_x y $logic_y {
    set c [nearest_index $x $y $cx $cy]
    set reach [expr {max($reach, abs($x - [lindex $cx $c]) + abs($y - [lindex $cy $c]))}]
}
puts [format "spare cells: %d clusters, %d spares, %d tie cells" $cluster $spare_total $tie_total]
puts [format "spare cells: every logic cell within %.0f um of a cluster, along the axes" $reach]
