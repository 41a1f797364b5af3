# Netlists and LEF abstract of the final layout

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Spacers
# Fill cells, I/O fillers and corners carry no function, so the netlists leave them out.
# Supply pads stay, since the supply netlist joins them to the ports.
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER PAD_SPACER} && [$master getName] ni $spacers} {
        lappend spacers [$master getName]
    }
}
puts "left out of the netlists: [lsort $spacers]"

# Netlists
write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $spacers $::env(VIEWS_PG_NETLIST)

# Abstract
# Every layer is blocked over the whole die, and the ports keep their bond pads on TopMetal2
# as pins, one for each signal and one shape for each pad of a supply.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
