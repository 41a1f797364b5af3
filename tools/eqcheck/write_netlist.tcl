# Netlist of a flow database for the equivalence check
read_db $::env(NETLIST_FROM)

# Bond pads, pad fillers and corners are layout alone, and a bond pad's pin would sit on
# the port net once the pad cells are read as logic.
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] in {COVER PAD_SPACER}} {
        odb::dbInst_destroy $instance
    }
}

write_verilog $::env(NETLIST_TO)
