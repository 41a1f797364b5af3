# Power grid of ijroc

# Supply connections
# The SRAMs' array and periphery supplies both join the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The Metal1 rails join the TopMetal1 straps directly. Metal5 runs along the rails in this
# kit, so straps on it cross no rail, and the generator leaves the rails between two of them
# unjoined (PDN-0178, PDN-0179). Metal5 therefore carries supply only over the SRAMs. The ring on TopMetal1 and TopMetal2 is fed by the six VDD and six VSS
# pads. Its lines are 10 um wide, so on TopMetal2 they stand 5 um apart, and the TopMetal2
# straps stay 5 um or less wide and far from the ring's sides.
#
# The ring stands 9 um off the core. At 4.5 um its south corners met the first pad of the
# west and east rows, where the VDD joint to that pad was moved up to 4.95 um from the VSS
# joint, both 13 um wide, under the kit's 5 um for wide TopMetal2 lines (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
    -spacings {5.0 5.0} -core_offsets {9.0 9.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 30.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross every pin, and the core
# grid's TopMetal1 straps pick them up.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

