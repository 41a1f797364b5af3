# Database of the changed layout, for the views and the netlist, with the router's own
# check of the spliced wires

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_CHANGE_DEF)
check_antennas -report_file $::env(METAL_CHANGE_ANTENNA)
write_db $::env(METAL_CHANGE_ODB)
