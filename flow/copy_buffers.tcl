# Cells of the voter copies outside their instances

# Repair, the clock tree and the ECO add buffers on the copies' nets, and repair also takes
# buffers apart and builds them anew elsewhere, so a buffer of one copy can end beside another
# copy. A cell outside the copy instances that one copy alone holds joins that copy's group
# when it lies near another copy, and a cell that now belongs to another copy changes group.
# The caller legalizes, which moves the cells into their regions. This runs before detailed
# placement and again after each stage that adds cells, and leaves the cells whose group it
# changed in copy_buffers_changed.
set block [ord::get_db_block]

proc is_storage {inst} {
    regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]
}

proc is_tie {inst} {
    regexp {^sg13g2_tie} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc input_driver {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
    }
    return NULL
}

# Inputs that a storage cell's cone starts from: the enable of a clock gate, every other
# input of a register. The clock pin is traced apart.
proc cone_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_gate $inst] ? $pin eq "GATE" : $pin ne "CLK"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Logic cells above the given pins, up to registers, clock gates, tie cells, pads and macros
proc cells_above {iterms} {
    set seen [dict create]
    set stack $iterms
    while {[llength $stack]} {
        set driver [input_driver [lindex $stack end]]
        set stack [lreplace $stack end end]
        if {$driver eq "NULL" || [dict exists $seen $driver] || [[$driver getMaster] getType] ne "CORE"
            || [is_storage $driver] || [is_tie $driver]} {
            continue
        }
        dict set seen $driver 1
        lappend stack {*}[signal_inputs $driver]
    }
    return [dict keys $seen]
}

# Copy groups
set copy_groups {}
foreach group [$block getGroups] {
    if {[regexp {^\w+_copy\d_group$} [$group getName]]} {
        lappend copy_groups $group
    }
}
if {[llength $copy_groups] != 9} {
    error "copy buffers: found [llength $copy_groups] of the nine copy groups"
}

proc group_unit {group} {
    regsub {_copy\d_group$} [$group getName] {}
}

# Instance cells never change group.
proc is_instance_cell {inst} {
    regexp {^u_core\.u_\w+\.g_\w+\[\d\]\.u_copy\.} [string map {\\ {}} [$inst getName]]
}

# Cones
# A copy holds the fan-in of its registers' data, scan and reset pins and of its gate's
# enable, and the clock path above its registers up to its gate or, for the framer, up to the
# clock pad. A buffer chain that one copy register drives is that copy's too.
set holders [dict create]
foreach group $copy_groups {
    set starts {}
    set clock_pins {}
    set registers {}
    foreach inst [$group getInsts] {
        if {![is_storage $inst]} {
            continue
        }
        lappend starts {*}[cone_inputs $inst]
        if {![is_clock_gate $inst]} {
            lappend registers $inst
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
                lappend clock_pins $clock
            }
        }
    }
    set unit [group_unit $group]
    foreach inst [concat [cells_above $starts] [cells_above $clock_pins]] {
        dict set holders $inst $unit [$group getName] $group
    }

    set chain [dict create]
    set stack $registers
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lreplace $stack end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {[$load isInputSignal] && [is_buffer $next] && [[$next getMaster] getType] eq "CORE"
                    && ![dict exists $chain $next]} {
                    dict set chain $next 1
                    dict set holders $next $unit [$group getName] $group
                    lappend stack $next
                }
            }
        }
    }
}

# Owners
# A cell belongs to a copy of a unit when no other copy of that unit holds it. A cell may so
# belong to one copy in each of two or three units, for example a leaf of the reset tree.
set owners [dict create]
dict for {inst units} $holders {
    if {[is_instance_cell $inst] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    dict for {unit groups} $units {
        if {[dict size $groups] == 1} {
            dict set owners $inst $unit [lindex [dict values $groups] 0]
        }
    }
}

# Regions
# A cell shared by two units joins the nearest of its copies' regions, whose unit it then keeps
# apart, and the other unit is kept apart by the distance between the units' regions. That
# holds only while every cell in one region that belongs to a copy of another unit belongs to
# the same copy, so a region that would break this is passed over.
proc region_box {group} {
    lindex [[$group getRegion] getBoundaries] 0
}

proc box_gap {first second} {
    set dx [expr {max(0, [$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
    set dy [expr {max(0, [$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
    expr {hypot($dx, $dy)}
}

proc guests_fit {guests group groups} {
    dict for {unit other} $groups {
        set key [list [$group getName] $unit]
        if {[group_unit $group] ne $unit && [dict exists $guests $key] && [dict get $guests $key] ne $other} {
            return 0
        }
    }
    return 1
}

proc add_guests {guests_name group groups} {
    upvar $guests_name guests
    dict for {unit other} $groups {
        if {[group_unit $group] ne $unit} {
            dict set guests [list [$group getName] $unit] $other
        }
    }
}

# Copy of the unit whose cells a region holds, if any
proc region_holds {guests group unit} {
    if {[group_unit $group] eq $unit} {
        return $group
    }
    set key [list [$group getName] $unit]
    expr {[dict exists $guests $key] ? [dict get $guests $key] : ""}
}

# Members
# Cells already in one of their copies' groups stay there. A cell in another copy's group,
# or on its own copy's region, joins its copy's group.
set guests [dict create]
set lane_members 0
set kept 0
set pending {}
set outside {}
dict for {inst groups} $owners {
    set current [$inst getGroup]
    if {$current ne "NULL" && $current ni $copy_groups} {
        incr lane_members
    } elseif {$current in [dict values $groups] && [guests_fit $guests $current $groups]} {
        add_guests guests $current $groups
        incr kept
    } elseif {$current ne "NULL"} {
        lappend pending $inst
    } else {
        set on_region 0
        foreach group [dict values $groups] {
            if {[box_gap [$inst getBBox] [region_box $group]] == 0} {
                set on_region 1
            }
        }
        if {$on_region} {
            lappend pending $inst
        } else {
            lappend outside $inst
        }
    }
}

# Cells that may stay out
# A cell of a copy that lies more than copy_clearance um, edge to edge, from every region that
# holds another copy of its unit and from the other copies' cells that stay out too keeps its
# place. A buffer far out on a long net of a copy, or a clock buffer of one copy high in the
# tree, so keeps the place that repair or the tree builder chose, and only the cells near
# another copy move. Each cell that joins a region can make that region hold a copy of another
# unit, so the cells left out are looked at again until none joins.
set copy_clearance 50.0
set clearance [expr {$copy_clearance * [$block getDbUnitsPerMicron]}]
set copy_buffers_changed {}
set joined [dict create]
set left 0
while 1 {
    foreach inst $pending {
        set groups [dict get $owners $inst]
        set owner NULL
        set nearest 1e30
        foreach group [dict values $groups] {
            set distance [box_gap [$inst getBBox] [region_box $group]]
            if {[guests_fit $guests $group $groups] && $distance < $nearest} {
                set owner $group
                set nearest $distance
            }
        }
        if {$owner eq "NULL"} {
            incr left
            continue
        }
        add_guests guests $owner $groups
        set current [$inst getGroup]
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        $owner addInst $inst
        lappend copy_buffers_changed $inst
        dict incr joined [$owner getName]
        if {$nearest > $clearance} {
            puts [format "copy buffers: %s (%s) joins %s from %.0f um away" [$inst getName] \
                [[$inst getMaster] getName] [$owner getName] [expr {$nearest / [$block getDbUnitsPerMicron]}]]
        }
    }

    set pending {}
    set staying {}
    foreach inst $outside {
        set near 0
        dict for {unit own} [dict get $owners $inst] {
            foreach group $copy_groups {
                set held [region_holds $guests $group $unit]
                if {$held ne "" && $held ne $own && [box_gap [$inst getBBox] [region_box $group]] < $clearance} {
                    set near 1
                }
            }
            foreach other $outside {
                if {$other ne $inst && [dict exists $owners $other $unit]
                    && [dict get $owners $other $unit] ne $own
                    && [box_gap [$inst getBBox] [$other getBBox]] < $clearance} {
                    set near 1
                }
            }
        }
        if {$near} {
            lappend pending $inst
        } else {
            lappend staying $inst
        }
    }
    set outside $staying
    if {![llength $pending]} {
        break
    }
}

foreach group $copy_groups {
    set name [$group getName]
    set count [expr {[dict exists $joined $name] ? [dict get $joined $name] : 0}]
    puts "copy buffers: $name takes $count cells"
}
puts "copy buffers: [dict size $owners] cells outside the instances belong to copies: $kept stay in\
    their group, [llength $copy_buffers_changed] join or change group, [llength $outside] stay out\
    over $copy_clearance um from the other copies"
if {$lane_members > 0} {
    puts "copy buffers: $lane_members of them stay in a lane group"
}
if {$left > 0} {
    puts "copy buffers: $left cells of two units' copies fit no region and stay where they are"
}
