# Scan flip-flops in place of the functional ones

source [file join [file dirname [info script]] scan_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_core_net $block scan_en]
set phase_of [scan_phase_nets $block]

# Scan twins
set twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# Registers to replace
# Every register behind a group clock mux shifts. The shift phase generator runs on the
# test clock pad itself and keeps its plain flip-flops, as the lockup latches added at
# stitching are the only other storage outside the chains.
set registers {}
set phase_registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} {
        error "scan: $master_name [$inst getName] is already a scan flip-flop"
    }
    if {![dict exists $twins $master_name]} {
        if {[regexp {^sg13g2_(df|dl[lh]|sdl)} $master_name]} {
            error "scan: no scan twin for $master_name [$inst getName]"
        }
        continue
    }
    set group [scan_clock_group $inst $phase_of]
    if {$group eq "pad"} {
        lappend phase_registers [$inst getName]
    } elseif {$group eq ""} {
        error "scan: the clock of [$inst getName] comes from no group clock mux"
    } else {
        lappend registers $inst
    }
}
if {[llength $phase_registers] != 2} {
    error "scan: expected the two flip-flops of the shift phase generator, found $phase_registers"
}

# Replacement
# The instance keeps its name and every connection. SCE takes scan_en, and SCD stays open
# until the chains are stitched after global placement.
foreach inst $registers {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
}

puts "scan: [llength $registers] flip-flops replaced by scan flip-flops, kept [join $phase_registers {, }]"
