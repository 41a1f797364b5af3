# Placement regions of the voter copies

# Every copy of a voter group (its voter, next-state logic, clock gate and register) is held
# to a small region of its own, so that the cells of two copies end at least 40 um apart. The
# three regions of a group stand in a line beside the frame tables, where release 2.1 placed
# the group's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc on_grid {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc whole {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc micron_box {bbox dbu} {
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
        expr {double($value) / $dbu}
    }
}

proc box_text {box} {
    format "(%.2f %.2f) (%.2f %.2f)" {*}$box
}

# Copies by name
# Cell names carry the instance path, with brackets escaped in some netlists.
set voter_groups {
    config {u_core.u_config_registers.g_copy[%d].u_copy.}
    bist {u_core.u_bist_controller.g_copy[%d].u_copy.}
    framer {u_core.u_output_framer.g_sequence[%d].u_copy.}
}
foreach {group pattern} $voter_groups {
    for {set copy 0} {$copy < 3} {incr copy} {
        set copy_cells($group,$copy) {}
        set copy_area($group,$copy) 0.0
        set copy_prefix($group,$copy) [format $pattern $copy]
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_core.u_* $name]} {
        continue
    }
    foreach {group pattern} $voter_groups {
        for {set copy 0} {$copy < 3} {incr copy} {
            if {[string first $copy_prefix($group,$copy) $name] == 0} {
                set master [$inst getMaster]
                lappend copy_cells($group,$copy) $inst
                set copy_area($group,$copy) [expr {$copy_area($group,$copy)
                    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
}
foreach {group pattern} $voter_groups {
    for {set copy 0} {$copy < 3} {incr copy} {
        if {![llength $copy_cells($group,$copy)]} {
            error "copy regions: no cells under $copy_prefix($group,$copy)"
        }
    }
}

# Anchors
# The two frame tables and the west edge of the bank column.
set tables {}
set column_left 1e9
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend tables [micron_box [$inst getBBox] $dbu]
    } elseif {$master_name eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set column_left [expr {min($column_left, [lindex [micron_box [$inst getBBox] $dbu] 0])}]
    }
}
if {[llength $tables] != 2} {
    error "copy regions: found [llength $tables] frame tables instead of two"
}
if {$column_left > $core_right} {
    error "copy regions: no bank column"
}
lassign [lsort -real -index 1 $tables] lower_table upper_table
lassign $lower_table table_left lower_bottom table_right lower_top
set upper_bottom [lindex $upper_table 1]
set channel_middle [expr {($lower_top + $upper_bottom) / 2}]

# Sizes
# Each box holds the largest copy of its group at 50% fill, so the buffers that repair adds
# to it and a spare cluster that starts inside it still fit. The boxes stay 10 um from the
# SRAMs, clear of their 5 um halos, and the BIST boxes are no wider than the strip between the
# tables and the bank column.
set fill 0.5
set clearance 10.0
set strip_left [expr {$table_right + $clearance}]
set strip_right [expr {$column_left - $clearance}]
set width_limit [dict create config 1e9 bist [expr {$strip_right - $strip_left}] framer 1e9]
foreach {group pattern} $voter_groups {
    set largest [tcl::mathfunc::max $copy_area($group,0) $copy_area($group,1) $copy_area($group,2)]
    set width [expr {min(sqrt($largest / $fill), [dict get $width_limit $group])}]
    set width [whole $width $site_width]
    set height [whole [expr {$largest / $fill / $width}] $row_height]
    set copy_size($group) [list $width $height]
}

# The boxes of a group are 50 um apart, and every box and gap is a whole number of rows and
# sites. The legalizer keeps each member inside its box, so 40 um would do. The 10 um over it
# covers a member that a legalizer leaves one row (3.78 um) outside its box on either side.
set copy_gap 50.0
set gap_x [whole $copy_gap $site_width]
set gap_y [whole $copy_gap $row_height]

# Configuration: a column west of the tables, centred on the framer channel between them
lassign $copy_size(config) width height
set x1 [on_grid [expr {$table_left - $clearance - $width}] $core_left $site_width]
set y1 [on_grid [expr {$channel_middle - 1.5 * $height - $gap_y}] $core_bottom $row_height]
for {set copy 0} {$copy < 3} {incr copy} {
    set y [expr {$y1 + $copy * ($height + $gap_y)}]
    set copy_box(config,$copy) [list $x1 $y [expr {$x1 + $width}] [expr {$y + $height}]]
}

# BIST: a column in the strip between the tables and the bank column
lassign $copy_size(bist) width height
set x1 [on_grid [expr {($strip_left + $strip_right - $width) / 2}] $core_left $site_width]
set y1 [on_grid [expr {$channel_middle - 1.5 * $height - $gap_y}] $core_bottom $row_height]
for {set copy 0} {$copy < 3} {incr copy} {
    set y [expr {$y1 + $copy * ($height + $gap_y)}]
    set copy_box(bist,$copy) [list $x1 $y [expr {$x1 + $width}] [expr {$y + $height}]]
}

# Framer sequence: a row under the lower table, centred on it
lassign $copy_size(framer) width height
set x1 [expr {($table_left + $table_right) / 2 - 1.5 * $width - $gap_x}]
set x1 [on_grid $x1 $core_left $site_width]
set y1 [on_grid [expr {$lower_bottom - $clearance - $height}] $core_bottom $row_height]
for {set copy 0} {$copy < 3} {incr copy} {
    set x [expr {$x1 + $copy * ($width + $gap_x)}]
    set copy_box(framer,$copy) [list $x $y1 [expr {$x + $width}] [expr {$y1 + $height}]]
}

# Checks
# A box must lie in the core and clear of every macro, blockage and other region. Every two
# boxes keep the gap, also those of different groups, because a buffer of a shared source can
# belong to copies of two groups and joins the region of one of them after repair.
proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
    expr {hypot($dx, $dy)}
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend obstacles "macro [$inst getName]" [micron_box [$inst getBBox] $dbu]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles "blockage" [micron_box [$blockage getBBox] $dbu]
}
foreach region [$block getRegions] {
    foreach bbox [$region getBoundaries] {
        lappend obstacles "region [$region getName]" [micron_box $bbox $dbu]
    }
}

set placed {}
foreach {group pattern} $voter_groups {
    for {set copy 0} {$copy < 3} {incr copy} {
        set where "$group copy $copy, box [box_text $copy_box($group,$copy)]"
        lassign $copy_box($group,$copy) x1 y1 x2 y2
        if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6
            || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
            error "copy regions: $where leaves the core"
        }
        foreach {what other} $obstacles {
            if {[boxes_overlap $copy_box($group,$copy) $other]} {
                error "copy regions: $where covers $what"
            }
        }
        foreach {what other} $placed {
            set distance [box_distance $copy_box($group,$copy) $other]
            if {$distance < $copy_gap - 1e-6} {
                error [format "copy regions: %s copy %d only %.2f um from %s" \
                    $group $copy $distance $what]
            }
        }
        lappend placed "$group copy $copy" $copy_box($group,$copy)
    }
}

# Regions
foreach {group pattern} $voter_groups {
    for {set copy 0} {$copy < 3} {incr copy} {
        set region [odb::dbRegion_create $block ${group}_copy${copy}_region]
        $region setRegionType INCLUSIVE
        lassign [lmap value $copy_box($group,$copy) {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set placement_group [odb::dbGroup_create $region ${group}_copy${copy}_group]
        foreach inst $copy_cells($group,$copy) {
            if {[$inst getGroup] ne "NULL"} {
                error "copy regions: [$inst getName] is already in group [[$inst getGroup] getName]"
            }
            $placement_group addInst $inst
        }
        puts [format "copy regions: %s copy %d, %d cells, %.0f um2, box %s" $group $copy \
            [llength $copy_cells($group,$copy)] $copy_area($group,$copy) \
            [box_text $copy_box($group,$copy)]]
    }
}
