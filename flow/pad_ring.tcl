# Pad ring of ijroc in the interface's pad order

set bondpad_size 70.0
set sealring_offset 70.0
set pad_length 180.0
set ring_offset [expr {$bondpad_size + $sealring_offset}]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# Pad order
# Each edge is listed from the southwest corner: west and east from south to north, north
# and south from west to east. Signal pads are named by their port, supply pads by kind.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pad_order [dict create]
dict set pad_order IO_WEST [concat \
    sensor0_frame [bus_bits sensor0_data 8] \
    sensor1_frame [bus_bits sensor1_data 8] \
    VDD VSS VDD]
dict set pad_order IO_NORTH [concat \
    sensor2_frame [bus_bits sensor2_data 8] \
    sensor3_frame [bus_bits sensor3_data 8] \
    VSS VDD VSS]
dict set pad_order IO_EAST [concat \
    out_valid [bus_bits out_data 16] \
    VDD VSS IOVDD IOVSS]
dict set pad_order IO_SOUTH {
    core_clk link_clk test_clk VSS VDD core_rst_n link_rst_n
    spi_sclk spi_cs_n spi_mosi spi_miso IOVDD IOVSS
    test_mode scan_en bist_start bist_done bist_fail VDD VSS IOVDD
}

# Pad instances by query
# A signal pad is the pad cell on the port's net. A supply pad is taken by master, first
# among those whose name gives the edge, since any pad of a kind serves any slot of it.
set block [ord::get_db_block]

proc pad_on_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad ring: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match PAD* [$master getType]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pad ring: no pad cell on port $port"
}

set supply_masters {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}
set supply_pads [dict create]
dict for {kind master_name} $supply_masters {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    dict set supply_pads $kind [lsort -dictionary $names]
}

set ring_pads {}
dict for {row slots} $pad_order {
    set edge [string tolower [string range $row 3 end]]
    set instances {}
    foreach slot $slots {
        if {[dict exists $supply_pads $slot]} {
            set remaining [dict get $supply_pads $slot]
            if {![llength $remaining]} {
                error "pad ring: too few $slot pads for $row"
            }
            set index [lsearch -glob $remaining "*_${edge}_*"]
            if {$index < 0} {
                set index 0
            }
            lappend instances [lindex $remaining $index]
            dict set supply_pads $slot [lreplace $remaining $index $index]
        } else {
            lappend instances [pad_on_port $block $slot]
        }
    }
    place_pads -row $row $instances
    set ring_pads [concat $ring_pads $instances]
}

dict for {kind remaining} $supply_pads {
    if {[llength $remaining]} {
        error "pad ring: $kind pads left without a slot: $remaining"
    }
}

# Corners and fillers
# The fillers also keep every supply pad apart from its neighbours, since some of the kit's
# supply pads break its rules where they abut another pad.
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads
place_bondpad -bond bondpad_70x70 $ring_pads -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
