# Clock trunks, root muxes and the trees below them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set trunk_buffer sg13g2_buf_16
set trunk_step 1000.0

proc pin_location {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_pad_output {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match PAD* [[$pad getMaster] getType]]} {
            return [$pad findITerm p2c]
        }
    }
    error "clock tree: no pad on port $port"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc move_cell {inst x y} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {$x - [$master getWidth] / 2.0 / $dbu}]
    set bottom [expr {$y - [$master getHeight] / 2.0 / $dbu}]
    place_inst -name [$inst getName] -location [list $left $bottom] -status PLACED
}

# Regions
# The lane regions have done their work in global placement. Tree and repair buffers join
# no region, and the legalizer keeps such cells out of one, up to hundreds of microns from
# their loads, so the regions are removed before the tree is built. The copy regions are
# only lifted, for the tree here and for the repair behind it in post_cts.tcl, which sets
# them up again with their members. With lock, the members are locked in place meanwhile.
proc lift_regions {lock} {
    set block [ord::get_db_block]
    set lifted {}
    foreach region [$block getRegions] {
        set copy [string match *_copy?_region [$region getName]]
        foreach group [$region getGroups] {
            set members {}
            set locked {}
            foreach inst [$group getInsts] {
                lappend members [$inst getName]
                if {$copy && $lock && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked [$inst getName]
                }
            }
            if {$copy} {
                set box [lindex [$region getBoundaries] 0]
                lappend lifted [list [$region getName] [$group getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members $locked]
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    return $lifted
}

proc restore_regions {lifted} {
    set block [ord::get_db_block]
    foreach entry $lifted {
        lassign $entry region_name group_name box members locked
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $group_name]
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $group addInst $inst
            }
        }
        foreach name $locked {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}

set ::copy_regions_lifted [lift_regions 0]

# Clock sources
# The group muxes are found on the nets of the clock pads, the Johnson counter on the
# test_clk pad's net, and each shift phase on the select-high input of its group's muxes.
set core_clk_pin [port_pad_output $block core_clk]
set link_clk_pin [port_pad_output $block link_clk]
set test_clk_pin [port_pad_output $block test_clk]
set spi_sclk_pin [port_pad_output $block spi_sclk]

set core_muxes [lmap iterm [input_loads [$core_clk_pin getNet]] {$iterm getInst}]
set link_muxes [lmap iterm [input_loads [$link_clk_pin getNet]] {$iterm getInst}]
set spi_mux [[lindex [input_loads [$spi_sclk_pin getNet]] 0] getInst]
set counter [lmap iterm [input_loads [$test_clk_pin getNet]] {$iterm getInst}]
if {[llength $core_muxes] != 4 || [llength $link_muxes] != 4 || [llength $counter] != 2} {
    error "clock tree: found [llength $core_muxes] core_clk muxes,\
        [llength $link_muxes] link_clk muxes, [llength $counter] counter flops"
}

set phase_nets {}
foreach mux $core_muxes {
    lappend phase_nets [[$mux findITerm A1] getNet]
}

# Shift phase generator
# The counter and the two inverters of phases 2 and 3 sit in the first rows above the
# test_clk pad, so the phases start from the corner with the functional clocks.
lassign [pin_location $test_clk_pin] counter_x counter_y
set counter_y [expr {[$core yMin] / double($dbu) + 6.0}]
set slot 0
foreach net $phase_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            move_cell [$iterm getInst] [expr {$counter_x - 12.0 + 8.0 * $slot}] $counter_y
            incr slot
        }
    }
}

# test_clk buffer
# The pad would otherwise drive the two counter flops alone, without a clock cell.
set test_clk_root [insert_buffer -buffer_cell sg13g2_buf_8 -net [[$test_clk_pin getNet] getName] \
    -location [list $counter_x [expr {$counter_y + 8.0}]] \
    -buffer_name test_clk_root -net_name test_clk_root]

# Root muxes
# The core_clk and link_clk muxes of the four groups stand side by side at the centre of
# the core, core_clk muxes in one row and link_clk muxes in the row above.
set mux_pitch 8.0
foreach row [list $core_muxes $link_muxes] offset {0.0 4.0} {
    set column 0
    foreach mux $row {
        move_cell $mux [expr {$root_x + ($column - 1.5) * $mux_pitch}] [expr {$root_y + $offset}]
        incr column
    }
}

# Link branch delay
# In shift mode one phase drives both muxes of a group, so the group's skew takes in the gap
# between its core_clk and link_clk subtrees. The link_clk subtrees hold a tenth of the
# registers and end about 0.4 ns earlier at the slow corner, so a delay cell behind each
# link_clk mux brings them level. In functional mode this only delays link_clk, whose
# insertion delay has no limit.
set link_delay_cell sg13g2_dlygate4sd2_1
set branch_delays {}
foreach mux $link_muxes {
    regexp {g_group\\?\[(\d)\\?\]} [$mux getName] -> group
    set output [$mux findITerm X]
    lassign [pin_location $output] x y
    lappend branch_delays [insert_buffer -buffer_cell $link_delay_cell -net [[$output getNet] getName] \
        -location [list $x [expr {$y + 8.0}]] -buffer_name link_clk_delay_$group \
        -net_name link_clk_mux_$group]
}

# SPI clock mux
# The mux sits at the centre of the SPI registers beside the south pads.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [input_loads [[$spi_mux findITerm X] getNet]] {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
}
move_cell $spi_mux [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]

# SPI branch delay
# Shift group 3 also takes the SPI registers, whose small subtree ended 0.85 ns before the
# group's core_clk registers at the slow corner. A longer delay cell behind the SPI mux
# brings it into the group's range at both corners.
set output [$spi_mux findITerm X]
lassign [pin_location $output] x y
lappend branch_delays [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$output getNet] getName] \
    -location [list $x [expr {$y + 8.0}]] -buffer_name spi_sclk_delay -net_name spi_sclk_mux]

# Trunks
# A chain of buffers runs from each source in the southwest corner straight to the root,
# one buffer every trunk_step um of Manhattan length. Each chain is built from its end,
# every new buffer driving the one placed before it. The trunks end side by side below the
# muxes.
set trunk_bottom [expr {[$core yMin] / double($dbu) + 10.0}]

proc build_trunk {name source_pin load_pins bottom end_x end_y buffer first_buffer step} {
    lassign [pin_location $source_pin] start_x start_y
    set start_y [expr {max($start_y, $bottom)}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set stages [expr {max(2, int(ceil($length / $step)) + 1)}]
    set loads [lmap iterm $load_pins {pin_name $iterm}]
    set cells {}
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {($stage - 1.0) / ($stages - 1)}]
        set x [expr {$start_x + $share * ($end_x - $start_x)}]
        set y [expr {$start_y + $share * ($end_y - $start_y)}]
        set cell_type [expr {$stage == 1 ? $first_buffer : $buffer}]
        set cell [insert_buffer -buffer_cell $cell_type -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_trunk_$stage -net_name ${name}_trunk_$stage -load_pins_on_diff_nets]
        set loads [list "[get_full_name $cell]/A"]
        lappend cells $cell
    }
    return $cells
}

set trunk_cells {}
set lane 0
foreach {name pin muxes} [list core_clk $core_clk_pin $core_muxes link_clk $link_clk_pin $link_muxes] {
    set loads [lmap mux $muxes {$mux findITerm A0}]
    lappend trunk_cells {*}[build_trunk $name $pin $loads $trunk_bottom \
        [expr {$root_x - 14.0 + 4.0 * $lane}] [expr {$root_y - 8.0}] $trunk_buffer $trunk_buffer $trunk_step]
    incr lane
}

# A phase trunk starts with a small buffer, because a counter flop drives it. It takes the
# group number of the muxes that it feeds.
foreach net $phase_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        } elseif {[[$iterm getMTerm] getName] eq "A1"} {
            lappend loads $iterm
        }
    }
    set group $lane
    foreach iterm $loads {
        if {[regexp {g_group\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> group]} {
            break
        }
    }
    lappend trunk_cells {*}[build_trunk shift_clk$group $source $loads $trunk_bottom \
        [expr {$root_x - 14.0 + 4.0 * $lane}] [expr {$root_y - 8.0}] $trunk_buffer sg13g2_buf_4 $trunk_step]
    incr lane
}

detailed_placement

# Clock gates
# Each gate moves to the middle of the registers that it drives, so that its branch is
# short and the tree builder can balance it against the ungated registers nearby. The
# legalizer then finds the nearest free site.
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [input_loads [[$inst findITerm GCLK] getNet]] {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {$loads > 0} {
        move_cell $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    }
}

detailed_placement

# Trunk protection
# The tree is built from the clock pads. The builder leaves the trunks, the test_clk buffer
# and their nets alone when they are dont_touch, and builds only below the muxes.
foreach cell [concat $trunk_cells [list $test_clk_root]] {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

# The tree is built below the delay cells, not between them and their muxes.
foreach cell $branch_delays {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
}

# The muxes keep the cell that the RTL gives them, since repair would otherwise size the
# lightly loaded ones down.
foreach mux [concat $core_muxes $link_muxes [list $spi_mux]] {
    set_dont_touch [get_cells [$mux getName]]
}
