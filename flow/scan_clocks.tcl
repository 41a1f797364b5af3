# Shift groups of registers, traced from their clock pins

# Core-side net of a pad
proc scan_core_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        set pad [$iterm getInst]
        if {![string match PAD* [[$pad getMaster] getType]]} {
            continue
        }
        foreach pin {p2c c2p} {
            set core_pin [$pad findITerm $pin]
            if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
                return [$core_pin getNet]
            }
        }
    }
    error "scan: no pad with a core net on port $port"
}

# Phase net of each group
# Group g's phase enters its core_clk mux on A1, and the same net feeds every other mux of
# the group (link_clk, and spi_sclk for the common group).
proc scan_phase_nets {block} {
    set phase_of [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {g_group\\?\[(\d)\\?\]\.u_core_clk_mux} [$inst getName] -> group]} {
            set input [$inst findITerm A1]
            if {$input ne "NULL"} {
                dict set phase_of [[$input getNet] getName] $group
            }
        }
    }
    if {[dict size $phase_of] != 4} {
        error "scan: found [dict size $phase_of] of the four group clock muxes"
    }
    return $phase_of
}

# Group of a register
# The clock is followed back through clock gates, buffers and inverters to a clock mux
# whose A1 input is a group phase. A register clocked from a pad directly, as the shift
# phase generator is, gives "pad"; any other source gives an empty string. The mux's
# functional clock net is kept as the register's domain.
proc scan_clock_group {inst phase_of} {
    lindex [scan_clock_trace $inst $phase_of] 0
}

proc scan_clock_domain {inst phase_of} {
    lindex [scan_clock_trace $inst $phase_of] 1
}

proc scan_clock_trace {inst phase_of} {
    set net [[$inst findITerm CLK] getNet]
    set visited {}
    set found {"" ""}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::scan_clock_of_net($name)]} {
            set found $::scan_clock_of_net($name)
            break
        }
        lappend visited $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[string match PAD* [[$cell getMaster] getType]]} {
            set found [list pad $name]
            break
        }
        set select [$cell findITerm A1]
        if {$select ne "NULL" && [dict exists $phase_of [[$select getNet] getName]]} {
            set found [list [dict get $phase_of [[$select getNet] getName]] \
                [[[$cell findITerm A0] getNet] getName]]
            break
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    foreach seen $visited {
        set ::scan_clock_of_net($seen) $found
    }
    return $found
}
