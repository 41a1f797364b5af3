# Macro floorplan of ijroc: the bank column on the east side and the frame tables

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.48

proc on_sites {x origin pitch} {
    expr {$origin + floor(($x - $origin) / $pitch + 1e-6) * $pitch}
}

# Macros by query
# Lane k owns banks 2k (u_bank_0) and 2k+1 (u_bank_1) in its bank controller.
set banks [dict create]
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        if {![regexp {g_lane\\?\[(\d)\\?\].*u_bank_(\d)} $name -> lane half]} {
            error "floorplan: bank $name has no lane"
        }
        dict set banks [expr {2 * $lane + $half}] $name
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend tables $name
    }
}
if {[dict size $banks] != 8 || [llength $tables] != 2} {
    error "floorplan: found [dict size $banks] banks and [llength $tables] frame tables"
}

# Bank column
# Four pairs stand in one column flush with the east edge of the core. The lower bank of a
# pair is flipped, so both face the 85 um channel between them, which holds the lane's bank
# controller. The 20 um gaps between pairs carry the output link east.
set bank_width 784.48
set bank_height 191.34
set channel 85.0
set pair_gap 20.0
set pair_pitch [expr {2 * $bank_height + $channel + $pair_gap}]
set column_height [expr {4 * $pair_pitch - $pair_gap}]
set column_left [on_sites [expr {$core_right - $bank_width}] $core_left $site_width]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set column_bottom [expr {round($column_bottom * 200) / 200.0}]
set column_top [expr {$column_bottom + $column_height}]

for {set pair 0} {$pair < 4} {incr pair} {
    set lower_y [expr {$column_bottom + $pair * $pair_pitch}]
    set upper_y [expr {$lower_y + $bank_height + $channel}]
    place_macro -macro_name [dict get $banks [expr {2 * $pair}]] \
        -location [list $column_left $lower_y] -orientation MX -exact
    place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] \
        -location [list $column_left $upper_y] -orientation R0 -exact
}

# Frame tables
# The two tables face each other across the framer, west of the column at mid-height, with
# a 120 um channel for the framer and 130 um to the column for the wires to the channels.
set table_width 416.64
set table_height 118.78
set framer_channel 120.0
set table_gap 130.0
set table_left [on_sites [expr {$column_left - $table_gap - $table_width}] $core_left $site_width]
set middle [expr {($core_bottom + $core_top) / 2}]
set lower_table_y [expr {round(($middle - $framer_channel / 2 - $table_height) * 200) / 200.0}]
set upper_table_y [expr {round(($middle + $framer_channel / 2) * 200) / 200.0}]
set tables [lsort -dictionary $tables]
place_macro -macro_name [lindex $tables 0] -location [list $table_left $lower_table_y] \
    -orientation MX -exact
place_macro -macro_name [lindex $tables 1] -location [list $table_left $upper_table_y] \
    -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
    }
}

# Halos
# A thin halo keeps cells off the macro edges, where the pins and the supply straps need
# room, while the bank channels stay mostly free for the bank controllers.
set halo 5.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_bottom, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_right, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_top, double([$box yMax]) / $dbu + $halo)}]]
}

# Blockages
# The gaps between pairs and the strips above and below the column are too narrow for
# useful logic and are left to the wires.
for {set pair 0} {$pair < 3} {incr pair} {
    set gap_bottom [expr {$column_bottom + $pair * $pair_pitch + 2 * $bank_height + $channel}]
    create_blockage -region [list $column_left $gap_bottom $core_right [expr {$gap_bottom + $pair_gap}]]
}
create_blockage -region [list $column_left $core_bottom $core_right $column_bottom]
create_blockage -region [list $column_left $column_top $core_right $core_top]
