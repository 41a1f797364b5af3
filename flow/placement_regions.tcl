# Placement regions of the four lanes

# Each lane's cells are held to a region on the straight path from its pads to its bank
# channel: lanes 0 and 1 along the west edge, lanes 2 and 3 along the north edge. The regions
# are inclusive, so other logic may still fill them. The bank controllers stay free to settle
# in their channels, and the strip along the south edge stays free for SPI, configuration
# and BIST beside their pads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The column's west edge bounds lane 3, whose pads lie partly over the column.
set column_left 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set column_left [expr {min($column_left, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set column_left [expr {$column_left - 10.0}]

set west_width 520.0
set north_depth 560.0
set lane_regions [dict create \
    0 [list $core_left [expr {$core_bottom + 180.0}] [expr {$core_left + $west_width}] [expr {$core_bottom + 760.0}]] \
    1 [list $core_left [expr {$core_bottom + 760.0}] [expr {$core_left + $west_width}] [expr {$core_top - $north_depth}]] \
    2 [list $core_left [expr {$core_top - $north_depth}] [expr {$core_left + 640.0}] $core_top] \
    3 [list [expr {$core_left + 640.0}] [expr {$core_top - $north_depth}] $column_left $core_top] \
]

dict for {lane box} $lane_regions {
    set region [odb::dbRegion_create $block lane${lane}_region]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region lane${lane}_group]

    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\." [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "placement regions: no cells of lane $lane"
    }
    puts "lane $lane: $members cells in region $box"
}

source [file join [file dirname [info script]] copy_regions.tcl]
