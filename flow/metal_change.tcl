# Release 2.3: connect spare cells on release 2.2's final layout and route only the nets that
# change. Every other net keeps its wires, held as special wires while the router runs.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_CHANGE_START)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set touched [dict create]

# Connections
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal change: no net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal change: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal change: no pin $pin on $inst_name"
    }
    return $iterm
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc metal_change_connect {inst_name pin kind net_name} {
    set iterm [find_iterm $inst_name $pin]
    if {$kind eq "new"} {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $net_name]
        }
    } else {
        set net [find_net $net_name]
    }
    move_pin $iterm $net
}

proc metal_change_connect_q {inst_name pin source_name} {
    set net [[find_iterm $source_name Q] getNet]
    if {$net eq "NULL"} {
        error "metal change: $source_name/Q drives no net"
    }
    move_pin [find_iterm $inst_name $pin] $net
}

source $::env(METAL_CHANGE_CONNECTIONS)

# A net whose pins changed is routed again whole
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    if {[$net isSpecial]} {
        error "metal change: special net $name would change"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "metal change: [llength $rerouted] nets to route"
set out [open $::env(METAL_CHANGE_NETS) w]
puts $out [join $rerouted "\n"]
close $out

write_def $::env(METAL_CHANGE_PATCHED)

# Held wires
# Each other routed net becomes special, with its segments and vias as special wires, so the
# router keeps away from them and cannot move them.
set held 0
set grid_step [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            # The router takes a special wire by its centre line, so an odd side grows by one
            # step of the manufacturing grid here. Only this session sees it: the held wires are
            # written back unchanged.
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            if {([$shape xMax] - [$shape xMin]) % 2} {
                incr x2 $::grid_step
            }
            if {([$shape yMax] - [$shape yMin]) % 2} {
                incr y2 $::grid_step
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal change: $held nets held"

# Routing of the changed nets on the layers that the change may alter
set_routing_layers -signal $::env(METAL_CHANGE_BOTTOM_LAYER)-$::env(METAL_CHANGE_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_CHANGE_BOTTOM_LAYER) \
    -top_routing_layer $::env(METAL_CHANGE_TOP_LAYER) \
    -output_drc $::env(METAL_CHANGE_DRC) -verbose 1
write_def $::env(METAL_CHANGE_ROUTED)
