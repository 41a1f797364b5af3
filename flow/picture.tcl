# Picture of a placed or routed design from its DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Microns per pixel: 2 for a full view, 6 for the small picture in the README
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
# The picture covers the die exactly, so that marks can be put on it by place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
